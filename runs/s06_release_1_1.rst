..
   ===========================================================================
   s06_release_1_1.rst : clean make signoff runs and release 1.1
   ===========================================================================

==================================================================
Runs q24, t28, q25 and t29: make signoff at 4dccca2 and 8e60df8
==================================================================

Release 1.1 is commit 8e60df8 (runs q25 and t29). Its flow files equal
those of 4dccca2, whose clean run (q24 and t28) came first and is
described below; 4dccca2 still listed the two misses of run t22 in
signoff/pending, which q24 and t28 met, so the list was emptied and the
release made again from a clean checkout of 8e60df8. The last section
gives the second run.

``make signoff RECORD=1 FLOW_THREADS=8`` ran as one command on a clean
clone of commit 4dccca2 in the project's own checkout path, so that the
lock check compared the locked limits (``PASS lock 2 of 2`` at both
levels). Both levels were rebuilt from RTL to GDS, then signed off, then
the project's checks ran. It took 93 minutes (5,600 s) and ended with
exit status 0. ``signoff run --release`` at both levels and ``make
handoff`` followed in the same clone, and runs/signoff.csv was committed
from it afterwards.

.. image:: pictures/t28_hoheria_tcc_route.png

Verdicts
========

.. code-block:: text

   SIGNOFF PASS tcc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hoheria_tcc: 30 passed; not applicable: frozen, rebuilt, faults, record
   rule_report: tcc_quadrant has no exception
   rule_report: hoheria_tcc has no exception
   flat timing: func slow setup 0.227 hold 0.092
   flat timing: func fast setup 2.564 hold 0.042
   level figures: tcc_quadrant slow, all within their targets
   level figures: tcc_quadrant fast, all within their targets
   level figures: hoheria_tcc slow, all within their targets
   level figures: hoheria_tcc fast, all within their targets
   SCAN FLUSH PASS tcc_quadrant: 2 chains, 2789 flip-flops, 1787 cycles
   SCAN FLUSH PASS hoheria_tcc: 11 chains, 14601 flip-flops, 1979 cycles
   four_state: PASS

The release runs compared each level's figures with runs/signoff.csv as
the recorded run had written it, and ``make handoff`` (``HANDOFF_RUN='q24,
t28'``, four threads) built and checked the views:

.. code-block:: text

   signoff run signoff/tcc_quadrant.toml --release   SIGNOFF PASS tcc_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults   (9.9 min)
   signoff run signoff/hoheria_tcc.toml --release    SIGNOFF PASS hoheria_tcc: 31 passed; not applicable: frozen, rebuilt, faults            (14.9 min)
   make handoff                                      handoff check: PASS                                                                       (14.1 min)
     manifest: commit 4dccca2b24fc47aaf4ddd51117cd05e48f91d05d
     manifest: runs/signoff.csv changed since the commit by the recorded run
     gds: hoheria_tcc.gds, 212 cells, 0 cells holding a shape more than once
     timing hoheria_tcc   fast  clock_to_output   358 figures, worst  0.543%  scan_out[7] fall: model 2.6423, routed 2.6567 ns
     reserved tracks: hoheria_tcc TopMetal1, 313 of 313 channels open over 1 area of hoheria_tcc, 2.460 um each side of the centre line

The three ran side by side in the clone. The hand-off GDS of the top
holds each cell once; the flow's own merged GDS, which sign-off read,
still holds the 52 cells shared with the partition twice. ``make
handoff-negative`` on the release's hand-off refused all eight broken
copies, among them the two new GDS cases (a cell's shapes doubled in the
top, a cell defined twice in the partition):

.. code-block:: text

   gds: hoheria_tcc.gds: cell sg13g2_inv_1 holds 38 shapes or instances more than once, first 1/0 box (0,-150;1440,150) 2 times
   gds: tcc_quadrant.gds defines cell sg13g2_inv_1 2 times
   handoff negative: every broken hand-off was refused

The top's DRC ran without the kit's extra rules (signoff/hoheria_tcc.toml),
and neither level's DRC checked density; the partition's ran the extra
rules. The top's LVS left the partition as a black box, which its own
sign-off in the same folder had passed.

Figures
=======

The table below sets release 1.1 beside release 1.0 (record s03) and the
first clean run with the trunk routing (record s04).

================================== ================= ================= =================
Figure                              q18 / t18 (1.0)   q22 / t22         q24 / t28 (1.1)
================================== ================= ================= =================
Partition setup / hold (ns)         +0.243 / +0.043   +0.281 / +0.042   +0.281 / +0.042
Top setup / hold (ns)               +0.065 / +0.062   -0.102 / +0.020   +0.386 / +0.060
Rule report, partition / top        573 / 936         0 / 10            0 / 0
Balance slow / fast, sign-off (ns)  +0.030 / -0.042   +0.130 / -0.036   +0.040 / -0.073
Flat timing setup / hold, slow      +0.065 / +0.244   -0.102 / +0.149   +0.227 / +0.092
Flat timing setup / hold, fast      +2.474 / +0.038   +2.493 / +0.020   +2.564 / +0.042
Top clock slew (ps)                 84.2              80.6              89.2
Top core_clk insertion / skew (ns)  4.067 / 0.391     4.571 / 0.466     4.489 / 0.417
Top IR drop, static                 0.074%            0.067%            0.088%
Power, whole block (mW)             93.92             94.05             93.94
Top placed cells                    23,736            not recorded      23,926
Top die (um)                        4098.72 x 1678.32 4098.72 x 1678.32 4098.56 x 1678.32
================================== ================= ================= =================

The partition is the same as q22's and q23's: the flow's changes since
then touch the top, and the partition's pins land where they did.

The top is the same as t27's (record c08) at every stage logged: the tree
stage built the same chain (three ``sg13g2_dlygate4sd3_1``, eight trim
cells) and read +0.108 ns fast and +0.436 ns slow, and the ECO round read
the same balance, swapped the same cell and routed the same 144 nets:

.. code-block:: text

   balance: axi_clk less core_clk -0.112 ns fast, -0.039 ns slow
   balance: axi_clk_delay_33760 sg13g2_dlygate4sd1_1 -> sg13g2_dlygate4sd2_1, -0.074 ns fast, +0.040 ns slow
   eco: before setup -0.080 ns, hold -0.035 ns, slew violators 0, capacitance violators 0
   eco: 75 new, resized, moved or rewired cells; wires of 144 nets removed
   eco: the 144 changed nets routed, every other wire kept

The level figures on sign-off's parasitics read +0.040 ns slow and
-0.073 ns fast at the crossing registers.

The ten worst setup endpoints of the top at the slow corner in mode func,
from sign-off's own timing (t22's are in record c08):

.. code-block:: text

   +0.386 u_rank/entry_time[7] <- u_rank/gen_entry[0].row[5]
   +0.452 u_rank/not_lower[45] <- u_window/crossing_sum_e[83]
   +0.476 u_quadrant3/rst_sync_n <- u_core_reset/delayed[2]
   +0.522 u_rank/not_lower[55] <- u_window/crossing_sum_e[99]
   +0.523 u_rank/not_lower[51] <- u_window/crossing_sum_e[114]
   +0.557 u_rank/not_lower[54] <- u_window/crossing_sum_e[164]
   +0.572 u_quadrant2/rst_sync_n <- u_core_reset/delayed[2]
   +0.594 u_rank/not_lower[32] <- u_window/crossing_sum_e[98]
   +0.595 u_rank/not_lower[52] <- u_window/crossing_sum_e[99]
   +0.707 u_quadrant0/rst_sync_n <- u_core_reset/delayed[2]

The four partitions' clock pins at the top spread from 2.029 to 2.736 ns
at the slow corner (0.707 ns, against 0.43 ns in t18); sign-off's clock
and timing checks pass with it.

Antennas with the stricter deck
===============================

The stricter copy of the kit's antenna deck (record s02) ran once by hand
on t28's merged GDS, flat, in 28 minutes, as a diagnostic, not a project
check. It flags one gate, with two gate shapes at (98.70 to 98.83,
1603.5 to 1605.9) um, on Metal5, TopMetal1 and TopMetal2: the input of
the hold delay cell ``hold4321`` on the port net ``s_axi_wdata[2]``, at a
cumulative ratio of 202.24 against 200 from Metal5 on (Metal5 alone
179.0), with no diode. No partition pin net is flagged, where t13 had one
at 319. Sign-off's own antenna check passes at both levels.

Runs q25 and t29: the release at 8e60df8
========================================

``make signoff RECORD=1 FLOW_THREADS=8`` on a clean clone of 8e60df8 in
the project's own checkout path took 96 minutes (5,771 s) and ended with
exit status 0. Every verdict and figure above repeats: the partition's
and the top's sign-off, the rule reports, flat timing, the level figures
(+0.040 ns slow, -0.073 ns fast), the scan flush and the four-state
simulation, and the ECO round read the same balance, swapped the same
cell and routed the same 144 nets. The recorded figures equal those of
q24 and t28, so runs/signoff.csv did not change.

.. code-block:: text

   SIGNOFF PASS tcc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hoheria_tcc: 30 passed; not applicable: frozen, rebuilt, faults, record
   rule_report: tcc_quadrant has no exception
   rule_report: hoheria_tcc has no exception
   flat timing: func slow setup 0.227 hold 0.092
   flat timing: func fast setup 2.564 hold 0.042
   SCAN FLUSH PASS hoheria_tcc: 11 chains, 14601 flip-flops, 1979 cycles
   four_state: PASS

The release runs and the hand-off followed in the same clone, side by
side:

.. code-block:: text

   signoff run signoff/tcc_quadrant.toml --release   SIGNOFF PASS tcc_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults   (11.0 min)
   signoff run signoff/hoheria_tcc.toml --release    SIGNOFF PASS hoheria_tcc: 31 passed; not applicable: frozen, rebuilt, faults            (16.0 min)
   make handoff                                      handoff check: PASS                                                                       (12.7 min)
     manifest: commit 8e60df8ad5de01be6f5cd6db96c2422819cbccee
     # no file differs from the commit
