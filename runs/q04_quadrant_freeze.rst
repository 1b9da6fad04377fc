..
   ===========================================================================
   q04_quadrant_freeze.rst : partition on its outline at RTL freeze
   ===========================================================================

==================================================
Run q04: tcc_quadrant on its outline at RTL freeze
==================================================

The partition from synthesis to its routed views with the flow of commit
c2ee29f (``make quadrant-views``, 8 threads, 1 h 31 min, of which detailed
route with three rounds of antenna repair took 1 h 11 min), then the
whole sign-off run (``signoff run signoff/tcc_quadrant.toml -j 6``).

Changes and their causes
========================

============================== ================================================
Change                         Cause
============================== ================================================
Outline sized from the final   q03 ended at 57.08% utilization against 52% +- 2:
area of q03, 717,540 um2       the tree and repairs add 3.6 points after the
                               floorplan
Setup margin 0.2 ns in repair  q03 sign-off -0.283 ns where the flow said
                               +0.009 ns after global route
Registers on trunk nets moved  q03 clock slew 235 ps at a channel register on
to a leaf buffer (46)          a level-4 tree net 430 um wide
Channel packer fills west of   the larger outline left one lane's channel
placed cells too               "full" at its east end (pack_channels error)
============================== ================================================

Results
=======

============================== ================= =================
Item                           q03               q04
============================== ================= =================
Die (um)                       957.12 x 1334.34  1002.24 x 1398.60
Core (um)                      947.52 x 1326.78  992.64 x 1391.04
Utilization, final             57.08%            51.86%
Cells, final, no fill          23,122            23,062
Cell area (um2)                398,667           397,205
Setup after the tree, flow     +0.06             +0.22
Setup after global route, flow +0.009            +0.220
Global route overflow          0                 0
Detailed route violations      0                 0 (after 3 antenna rounds)
Sign-off setup, func slow      -0.283            met
Sign-off hold, fast            +0.011            -0.0009 (2 endpoints)
Clock slew, worst              235 ps            within 150 ps
Rule report exceptions         1,134             680
============================== ================= =================

.. image:: pictures/q04_tcc_quadrant_route.png
   :width: 50%

Sign-off
========

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         slew/func/slow_1p08V_125C: 1 pins over; worst
         g_lane[0].u_lane/u_coef_ram/u_sram/A_ADDR[5] 0.6632 ns (at most 0.5952)
   OPEN  slack        40 of 42 items passed
         hold/func/fast_1p32V_m40C: -0.000876 ns, cfg_addr[8] to
         u_cfg/coef_addr[8]$_DFF_PN0_/D; 2 of 5910 endpoints miss
   FAIL  clocks       10 of 11 items passed
         pending/*: nothing fails under the pending row tcc_quadrant:clocks
   PASS  lock, design, size, structure, equiv, bench, coverage, crossings,
         antenna, placement, grid, parasitics, corners, rtl, routing, macros,
         exceptions, constrained, sdc, power, lvs, gatesim, ir, mutants

SIGNOFF_RESULT

The clock slew miss of q03 is gone, and the clocks check asks for its
pending row to be removed. The setup miss of q03 is gone. Two misses
remain: one memory address pin whose net the flow's repair did not see
over its slew limit, and a hold miss of 0.9 ps on a configuration input.

Rule report
===========

.. code-block:: text

   clock_trunk_layers                656
   padding                            24
   reserved_Metal5                     0
   reserved_TopMetal1                  0
   total                             680

The trunk exceptions are Metal2 and Metal3 pieces at the pins of the
tree's buffers and on 294 trunk nets. Global route keeps the trunk nets on
Metal4 and Metal5, but detailed route has no layer restriction for a net
and uses the lower layers near pins. The padding exceptions are antenna
diodes that detailed route put against padded cells.

ECO trial (run q05)
===================

flow/tcc_quadrant/eco.tcl repairs the two misses on the routed database
with parasitics extracted from the wires. On a copy of the q04 database
its extraction showed the same misses as sign-off (hold 0.00 ns, one slew
violation), and repair added 11 buffers for slew and fanout and 14 hold
buffers. Detailed route, started again on the database, refused the
stored wires of nets on the memories' and ports' off-grid pins
(DRT-1010). With those 915 nets routed again, its first pass counted
156,653 violations, and the round was stopped. The flow does not use the
script, and both misses stand in signoff/pending.

Not checked
===========

The partition's scan flush, level figures and flat timing of this run
are in the records of the top run that uses it.
