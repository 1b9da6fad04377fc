..
   ===========================================================================
   t07_top_route.rst : top routed to GDS on the frozen partition
   ===========================================================================

=================================================
Run t07: hoheria_tcc routed to GDS and signed off
=================================================

The top on the routed views and GDS of partition run q04, from its
floorplan to GDS with the flow of commit 1605f17 (6 threads, about 60
minutes, 33 of them in detailed route), in a work tree of its own. Run
t06, the same flow before the margins and the ``test_mode`` repair of
commit 1605f17 (commit c2ee29f), went to GDS first, and its sign-off
findings are the causes below. Sign-off of t07 ran every check but DRC
and the RTL-level checks (bench, coverage, mutants), which run t06's
whole sign-off run covered for the same RTL (bench, coverage and mutants
passed there; its DRC had not ended, see below).

Changes from t06 and their causes
=================================

============================== ================================================
Change                         Cause in the sign-off of t06
============================== ================================================
test_mode free in the repair   5.9 ns slew against 2.5 ns on the unbuffered
after placement                test_mode net: repair_design skips a net under
                               case analysis
Hold margin 0.05 -> 0.1 ns     hold -0.074 ns at the fast corner (33 endpoints)
Setup margin 0.15 ns           -0.127 ns on the reset port path
Capacitance margin 20 -> 30%   350 fF against 300 fF on fanout buffers
Reset crossing in func only,   structure and crossings failed on the
AXI bits listed                configuration, not the design
============================== ================================================

Results
=======

============================== ================= =================
Item                           t06               t07
============================== ================= =================
Die (um)                       4098.72 x 1678.32 same
Global route overflow          0                 0
Detailed route violations      0                 0
Antenna violations after route 1                 1
Hold buffers after the tree    542               932
Setup, flow final estimate     +0.03             +0.13
Sign-off setup, slow           -0.127 (1)        -0.155 (2 endpoints)
Sign-off hold, fast            -0.074 (33)       -0.086 (17 endpoints)
Sign-off hold, typical         -0.028 (3)        -0.003 (1 endpoint)
Worst slew (limit 2.507 ns)    5.918 ns          2.695 ns (10 pins)
Worst capacitance (300 fF)     350 fF            336 fF (1 pin)
Top cells, no fill             n/a               22,900
Top cell area (um2)            n/a               432,631
Power, workload, typical       n/a               25.66 mW
============================== ================= =================

.. image:: pictures/t07_hoheria_tcc_route.png
   :width: 100%

Sign-off
========

.. code-block:: text

   PASS  design, size, structure, crossings, equiv, antenna, parasitics,
         corners, grid, clocks, constrained, exceptions, sdc, power,
         routing, macros, rtl, gatesim, ir
   FAIL  placement    pending/*: nothing fails under the pending row
                      hoheria_tcc:placement: remove the row
   FAIL  electrical   slew/func/slow: 10 pins over; worst u_regfile/_0779_/B
                      2.695 ns (at most 2.507)
                      capacitance/func/slow: u_window/crossing_sum_e[35]/Q
                      336 fF (at most 300)
   OPEN  slack        setup/func/slow -0.155 ns, u_window/crossing_sum_e[82]
                      to u_rank/not_lower[45]; hold/func/fast -0.086 ns,
                      u_axil_slave/access_addr[6] to u_regfile/cfg_req[2],
                      17 endpoints; hold/func/typ -0.003 ns,
                      u_quadrant0/cell_sum_et[6] to capture_sum_et[6]
   ERROR lvs          inside/tcc_quadrant: nothing shows that this macro is
                      clean
   FAIL  levels       tcc_quadrant: no run of its own has judged this GDS
   not run: drc, bench, coverage, mutants (left out of this run)

The work tree of the run had no copy of the partition's sign-off folder,
so lvs and levels found no run of the partition. Run again with it in
place (``--only levels,lvs``, 13 minutes):

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 768 s
         note: black boxes, not checked inside: tcc_quadrant (passed in
         build/signoff/tcc_quadrant/report.json)
   OPEN  levels       tcc_quadrant: build/signoff/tcc_quadrant/report.json
                      says OPEN [open: listed at the block's level]

The slew misses are partition output nets (``cfg_rdata`` and
``cell_sum_e`` bits) that run from the partition's pins to the strip, with
the antenna diodes that the flow puts at the pins after the repair. The
fast-corner hold misses cross from ``axi_clk`` to ``core_clk``: the level
figures put the ``axi_clk`` registers 0.126 ns ahead of the ``core_clk``
registers at the slow corner and 0.217 ns ahead at the fast corner,
because the delay chain at the ``axi_clk`` root and the ``core_clk`` tree
scale differently between the corners.

Project checks
==============

.. code-block:: text

   rule report          clock_trunk_layers 996, padding 21,
                        reserved_Metal5 0, reserved_TopMetal1 0 (total 1,017)
   scan flush           SCAN FLUSH PASS hoheria_tcc: 11 chains,
                        14601 flip-flops, 1979 cycles
   flat timing negative both broken inputs were refused
   level figures        IR drop 0.066% at the top (at most 1.00), both
                        levels 0.162%; core_clk flops 3.985 ns mean,
                        skew 0.368 ns slow (1.868 ns, 0.207 ns fast);
                        axi_clk flops 3.859 ns slow, 1.651 ns fast

Flat timing across both levels (``make flat-timing``, each level's final
netlist and parasitics; the top's nominal SPEF at both corners):

.. code-block:: text

   mode   corner setup  hold    hold TNS partition setup/hold top setup/hold
   func   slow   0.156  0.046   0.000    0.438 / 0.198        0.325 / 0.046
   func   fast   2.046  -0.110  -0.650   5.349 / 0.008        2.857 / -0.110
   shift  slow   20.023 0.046   0.000    32.105 / 0.198       20.041 / 0.046
   shift  fast   21.913 -0.110  -0.650   37.016 / 0.008       22.218 / -0.110

Not checked
===========

- DRC of the top. The whole sign-off run of t06 started its DRC at
  19:06 (four of its six decks at once, about 5 GB each); none of those
  decks had ended after 110 minutes, when the session's work was landed,
  so the top has no DRC result. The partition's DRC took 54 to 65
  minutes.
- The stricter antenna deck of the kit for the partition pins.
- ``make signoff`` as one command: the levels were built and judged by
  the runs named here, the top in a separate work tree.
