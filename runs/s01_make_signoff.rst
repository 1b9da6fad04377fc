..
   ===========================================================================
   s01_make_signoff.rst : make signoff from a clean checkout
   ===========================================================================

=====================================================
Runs q06 and t10: make signoff from a clean checkout
=====================================================

``make signoff`` on a fresh clone of commit db9ffa6 with an empty build
folder, 8 flow threads, in 143 minutes of wall time. It synthesized and
built the partition to GDS and its views (50 minutes, detailed route 23
minutes with no antenna round), then ran the partition's whole sign-off
beside the top's flow, the top's whole sign-off after both, and the
project's own checks. The target ended with an error, since neither level
passed. Run q06 is the partition of this run and t10 the top.

.. image:: pictures/q06_tcc_quadrant_route.png
   :width: 45%

.. image:: pictures/t10_hoheria_tcc_route.png
   :width: 100%

Partition, run q06
==================

The margins of commit e987e36 (hold 0.08 ns, slew 20%) removed both
misses of run q04. Every check that judged the design passed. The verdict
was still FAIL, because signoff/pending held rows for slack and
electrical, under which nothing failed any more:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 154 s
         fail pending/*: nothing fails under the pending row tcc_quadrant:electrical: remove the row
   FAIL  slack        42 of 43 items passed, 159 s
         fail pending/*: nothing fails under the pending row tcc_quadrant:slack: remove the row
   PASS  drc          3 of 3 items passed, 3580 s
   SIGNOFF FAIL tcc_quadrant (not signed off): 26 passed; failed: slack, electrical

Commit d8d24cc removed the two rows. ``make signoff RECORD=1`` of commit
0e15ae4 in the same clone (run t11, below) left the partition's database
and views as they were (every stamp unchanged) and ran its whole sign-off
again, run q07:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3383 s
   SIGNOFF PASS tcc_quadrant: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

lock and record read N/A there: the clone has no locked limits beside
it, and the run wrote runs/signoff.csv itself. ``signoff run --only lock``
in the working checkout passes at both levels.

The table below compares q06 with q04.

================================= ================= =================
Figure                            q04               q06
================================= ================= =================
Setup, slow corner (ns)           +0.244            +0.210
Hold, fast corner (ns)            -0.0009           +0.041
Worst memory pin slew (ns)        0.663 (0.595)     0.462 (0.595)
Utilization, final                51.86%            51.96%
Cells, placed                     23,062            23,110
Clock insertion / skew, slow (ns) 1.883 / 0.237     1.879 / 0.216
IR drop                           0.096%            0.114%
Power, workload, typical (mW)     17.04             17.02
Rule report exceptions            680               634
================================= ================= =================

Top, run t10
============

The axi_clk root took 28 buffers. With the capacitance, hold and setup
margins of commits e987e36 and db9ffa6, repair put 1,561 hold buffers
after the tree, and global and detailed route ended clean (0 overflow,
0 violations, 0 antenna violations). DRC ran without the kit's extra
rules (20 minutes) and passed, as did LVS.

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 210 s
         fail slew/func/slow_1p08V_125C: 10 pins over; worst u_regfile/_1165_/B 2.757 ns (at most 2.507)
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2]
   OPEN  slack        33 of 36 items passed, 217 s
         fail setup/func/slow_1p08V_125C: -0.069063 ns, u_window/crossing_sum_e[82]$_DFF_PN0_/Q to u_rank/not_lower[45]$_DFF_PN0_/D
         fail hold/func/fast_1p32V_m40C: -0.001105 ns, u_quadrant2/cell_sum_e[15] to capture_sum_e[47]$_DFF_PN0_/D
   PASS  drc          3 of 3 items passed, 1233 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail tcc_quadrant: build/signoff/tcc_quadrant/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for hoheria_tcc: run once with --record, and commit it
   SIGNOFF FAIL hoheria_tcc (not signed off): 26 passed; failed: levels, record; open: slack, electrical

The table below compares t10 with t07.

================================= ================= =================
Figure                            t07               t10
================================= ================= =================
Setup, slow corner (ns)           -0.155 (2)        -0.069 (1)
Hold, fast corner (ns)            -0.086 (17)       -0.001 (1)
Hold, typical corner (ns)         -0.003 (1)        +0.075
Worst slew, slow (ns)             2.695 (10 pins)   2.757 (10 pins)
Worst capacitance (fF)            336               under 300
axi_clk less core_clk, slow (ns)  -0.126            -0.037
axi_clk less core_clk, fast (ns)  -0.217            -0.124
Hold buffers after the tree       932               1,561
Cells, placed                     22,900            23,648
DRC                               no result         clean, extra rules left out
IR drop, top / both levels        0.066% / 0.162%   0.075% / 0.190%
================================= ================= =================

The axi_clk to core_clk hold misses are gone. The remaining slew misses
are partition output nets without a buffer across the strip (cfg_rdata[63]
carries 427 fF from u_quadrant1 to u_regfile), and the ports scan_out[1]
and scan_out[2] lost their output buffers in repair. Commits d4c5225 and
7a9df0a buffer each partition output with loads over 100 um away at its
pin and stop repair from removing buffers; run t11 is their test.

Project checks
==============

Flat timing on both final netlists, with the top's nominal SPEF:

.. code-block:: text

   mode   corner     setup  setup TNS      hold   hold TNS partition setup  partition hold  boundary setup   boundary hold       top setup        top hold
   func   slow      0.299      0.000     0.217      0.000           0.860           0.259           0.299           0.299           0.416           0.217
   func   fast      2.287      0.000    -0.019     -0.020           5.498           0.039           2.287           0.090           2.881          -0.019

Level figures: all within their targets at both levels and corners. Scan
flush: partition 2 chains (1,307 and 1,482), top 11 chains with 14,601
flip-flops, both PASS. Four-state reset simulation: 9 ports known, PASS.
The rule report failed as before: 634 exceptions in the partition (605
clock trunk pieces on Metal2 or Metal3, 29 padding) and 1,038 in the top
(1,005 and 33), none on a reserved track.

Not checked
===========

- The kit's extra DRC rules at the top, left out as at a release.

Top, run t11
============

``make signoff RECORD=1`` of commit 0e15ae4 in the same clone rebuilt the
top from its floorplan with the partition outputs buffered at their pins
(296 buffers) and no buffer removal in repair, beside the partition's
sign-off run q07. The axi_clk root took 28 buffers again, repair put 1,561
hold buffers after the tree, and global route ended with no overflow;
the repair after it estimated setup +0.385 ns and could not hold every
endpoint to the 0.15 ns hold margin (RSZ-0064, worst +0.123 ns).

Detailed route reached 0 violations, and the antenna repair after it put
80 diodes. The route round after that first antenna repair then
stalled: its log stood at 40% of the third iteration, with 45 violations
and 11 GB, for 52 minutes, where the whole first round had taken about 20
minutes. The run was stopped then, so the top of
commit 0e15ae4 has no routed database and no sign-off result, and the
pending rows keep run t10's figures.
