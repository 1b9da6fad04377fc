..
   ===========================================================================
   c10_clock_slew_and_trim.rst : clock net slew, routed trim, lost setup
   ===========================================================================

=====================================================================
Runs a1 to a5: clock net slew, the top's routed trim and the lost setup
=====================================================================

These runs and readings prepared release 1.3's clock and ECO changes
(specification, section 9.1) before the candidate's clean run. The
readings used the build folders of runs q27 and t31 (release 1.2), q29
and t33, and q30 and t34. Runs a1 to a5 started in experiment copies of
the flow from q30's and t34's placed databases; the top runs used q30's
partition views. Their routed figures come from the ECO check's own
extraction and sessions, or from the level figures and flat timing run on
those parasitics. Sign-off itself was not run on them.

Clock nets over 0.3 ns
======================

The level figures' new clock net measure, run on sign-off's parasitics
of r11 (runs q30 and t34), listed every clock tree net over 0.3 ns of
slew at the slow corner. By kind:

============================== ========================================== ===========
Kind                           Net (worst load pin)                       Slew, ns
============================== ========================================== ===========
top port net                   ``core_clk`` (``wire3817/A``, 1,041 um)    0.453
top gate tree net              ``clknet_3_6_1_core_clk_gates`` (six       0.389
                               gates over 2,310 um)
partition port net             ``core_clk`` (``clkbuf_0_core_clk/A``,     0.309
                               850 um)
trunks, delay cells            none over 0.3 ns; worst 0.220 ns           --
                               (``clkbuf_partition_root_net``)
============================== ========================================== ===========

The placement estimate read the gate tree net at 0.221 ns, so the
repeater rule of the tree stage also takes every net over 800 um. With a
port buffer at each level and repeaters above the leaves, a1 read 0.208
ns in the partition and a2 0.211 ns at the top (the repeated gate tree
net), both inside 0.3 ns.

Partition run a1
================

a1 ran q30's placement through the new tree stage (port buffer, no net
needed repeaters), route, final and views:

================================ ============= =============
Figure, slow corner              q30           a1
================================ ============= =============
Clock net slew, worst            0.309 ns      0.208 ns
Flip-flop skew                   0.448 ns      0.462 ns
Setup (recovery, rst_sync_n to   +0.253 ns     +0.518 ns
lane 3)
================================ ============= =============

The setup gain in a1 is not the clock's: the repair at global route put a
repeater back on the lane 3 reset net (cause A below), which is why the
reset trees now get strong drivers before global route.

Top runs a2 to a5
=================

a2 built the tree with the port buffer, the repeaters (17) and the leaf
balance (229 delay cells, target 3.205 ns in the estimate), and ran
route, the ECO round with its new check, and final. Its trim found no
cell to swap: the first script looked the cells up by a name pattern
that missed their hierarchical names (review row R36). The check passed
in round 0 with nothing to mend:

::

   eco_check: fast func: hold 0.0563
   eco_check: fast shift: hold 0.0562
   eco_check: slow func: setup 0.5293
   eco_check: slow func: axi 0.0322
   eco_check: slow func: skew 0.4862
   eco_check: slow func: slew 0.2108 clknet_3_6_1_core_clk_gates
   eco_check: 0 items to mend

The level figures and flat timing on a2's check parasitics, with q30's
partition, read core_clk skew 0.486 ns, partition pin spread 25 and 19
ps, latest pin 1.880 ns, register insertion 3.747 ns, axi_clk balance
+0.032 and -0.021 ns, and flat setup +0.110 ns at the slow corner (on
the reset recovery into the partitions, under the new +0.200 ns bound),
flat hold +0.056 ns at the fast corner.

a3 to a5 changed only the tree stage, judged on the estimate after the
stage (register spread at the slow corner, late arrivals):

====== ================================================ ======== =========
Run    Change                                           Cells    Spread
====== ================================================ ======== =========
t34    release 1.3 flow of 27e85e2                      97       0.201 ns
a2     port buffer, repeaters, leaf balance             229      0.174 ns
a3     a2 and chains of sd2_1, sd1_1 and buf_1 only,    344      0.348 ns
       a trim cell on the latest branch
a4     a3 with sd3_1 allowed, charged where a chain     275      0.292 ns
       has no swappable cell
a5     a4 planned on legalized places each round        252      0.211 ns
====== ================================================ ======== =========

In a3 and a4 the legalizer moved chain cells up to 90 um apart in the
dividers' rows, 0.2 ns later than the estimate that planned them; a5
plans each round on legal places.

a4 was routed through the ECO round to try the trim that finds each
branch's cells by the property that the tree stage leaves on them. Only
50 of its 190 branches had a cell to swap: the ungated leaves' whole
difference sat in their shared chain, and the latest branch
(``u_divider0/gen_step[4]``) had only ``sd1_1`` cells, so nothing could
move either extreme. The trim made no swap, and the check read what the
trim had left:

::

   branches: 50 of 190 branches with cells to swap, 0 trim swaps, core_clk register spread 0.563 -> 0.563 ns at the slow corner
   eco_check: slow func: skew 0.5371
   eco_check: slow func: slew 0.2445 clkbuf_partition_repeat_net
   eco_check: 1 items to mend

a6 keeps one ``sd1_1`` step of every leaf's difference out of the shared
chain, so that 186 of 190 branches have a cell to swap (322 delay cells,
estimated spread 0.175 ns as the level figures count it). Its trim,
tried on the estimate with six ``u_divider2`` branches moved one step
late by hand (spread 0.252 ns), rejected its planned pass (0.214 ns
planned, 0.290 ns read) and brought the spread back to 0.216 ns by moving
the extremes. Runs q31 to t36 (record s10) have this flow.

The ECO round against sign-off
==============================

The round's method (its extraction and its timing session) was run on
t34's final database and compared with sign-off's reading of the same
database, endpoint by endpoint. The twenty worst hold endpoints at the
fast corner were the same twenty for both, none over 0.1 ps apart (worst
``u_regfile/window_low[6]`` +0.0520 ns in both). Of the twenty worst setup
endpoints at the slow corner, the register paths agreed within 0.1 ps,
while the ``scan_out`` ports read 97.2 ps apart and five of the round's
endpoints (four ``SCE`` pins and ``u_core_reset/_07_/A``) are not timed
by sign-off at all. Every difference over 10 ps came from the constraints
that the round read:

- the flow's written SDC fixes each port budget to the register that the
  tree stage found nearest the mean arrival, 92.5 ps later at the slow
  corner than sign-off's choice on the routed top (97.2 ps with derates on
  510 ``core_clk`` port paths, 13.8 ps on 93 ``axi_clk`` ones);
- it leaves ``scan_en`` free, so the round times 3,557 ``SCE`` pins;
- it lost the ``-to`` of the reset ports' maximum delays.

Extraction settings (cut resistance, corner scaling), libraries,
derates, uncertainty and the two-corner session changed nothing
(0.0 ps each, one factor at a time). The round now reads the project's
SDC in mode func on the routed parasitics; so read, the residual was at
most 4.8 ps with both corners in one session and 0.0 ps one corner to a
session, which is how the check times the result.

Setup lost with the spares
==========================

The ten worst flat paths of t31, t33 and t34 at the slow corner are all
reset recovery checks from ``u_core_reset/delayed[2]`` to ``RESET_B`` of
lane 3 (and lane 2) memory write registers in a partition; the ten worst
partition paths of q27 and q29 are the same checks from ``rst_sync_n``.
t34's ten worst (ns):

== ============================================== ======= ======= ===== ===== =====
#  Endpoint (from ``u_core_reset/delayed[2]``)    Launch  Capture Data  Check Slack
== ============================================== ======= ======= ===== ===== =====
1  ``u_quadrant2/g_lane[3].u_lane/ram_wdata[0]``  3.620   3.303   7.176 0.759 0.081
2  ``u_quadrant2/g_lane[3].u_lane/ram_wdata[2]``  3.620   3.303   7.175 0.759 0.082
3  ``u_quadrant2/g_lane[3].u_lane/ram_wdata[4]``  3.620   3.303   7.175 0.759 0.082
4  ``u_quadrant2/g_lane[3].u_lane/ram_wdata[1]``  3.620   3.303   7.173 0.759 0.085
5  ``u_quadrant2/g_lane[3].u_lane/ram_wdata[3]``  3.620   3.319   7.179 0.754 0.100
6  ``u_quadrant2/g_lane[3].u_lane/ram_wdata[7]``  3.620   3.320   7.179 0.754 0.101
7  ``u_quadrant2/g_lane[3].u_lane/ram_wdata[6]``  3.620   3.320   7.178 0.754 0.102
8  ``u_quadrant2/g_lane[3].u_lane/ram_wdata[5]``  3.620   3.320   7.177 0.754 0.102
9  ``u_quadrant0/g_lane[3].u_lane/ram_wdata[0]``  3.620   3.333   7.137 0.759 0.150
10 ``u_quadrant0/g_lane[3].u_lane/ram_wdata[2]``  3.620   3.333   7.136 0.759 0.151
== ============================================== ======= ======= ===== ===== =====

The worst path of t31 (same endpoint) read launch 3.521, capture 3.180,
data 6.381 and slack +0.826 ns; t33 read 3.740, 3.674, 7.017 and +0.491.
The losses split into five causes:

== ========== ========= ========= ==========================================================
#  Step       Part      Size, ns  Cause
== ========== ========= ========= ==========================================================
A  q27 to q29 data      -0.446    q27's repair at global route had put a repeater on the
                                  lane 3 reset net (``net5625``); q29's did not, and its
                                  driver drove 246 fF instead of 46 fF. Not the spares'.
B  q27 to q29 data      -0.291    Four spare flip-flops (groups e12 and w05) took their
                                  reset from lane 2's reset nets, which went over the
                                  fanout limit of 8; repair put two ``sg13g2_buf_1`` in
                                  series on the path.
C  t31 to t33 launch    -0.219    The ungated registers moved behind
                                  ``clkbuf_core_registers`` with three delay cells, aligned
                                  to the latest gate branch.
D  t33 to t34 capture   -0.371    With the gate roots moved, the root balance judged the top
                                  registers 0.058 ns early, inside its 0.1 ns window, and
                                  dropped t33's delay cell on the partition branch; at
                                  sign-off the top registers lay 0.095 ns after the
                                  partitions.
E  t31 to t34 data      -0.261,   Repair rebuilt the top's reset fanout tree with weaker
                        -0.158    buffers in t33; in t34 its 1,339 um Metal5 trunk ran
                                  beside a data net with 77 fF of coupling.
== ========== ========= ========= ==========================================================

The partition's flip-flop skew rose from 0.322 to 0.448 ns because its
62 spare flip-flops, all on the ungated tree, made the tree builder add
one buffer level there; the latest registers (lane 3 coefficient
registers in the channel) came 0.098 ns later. No spare's load on a leaf
and no spare's place caused it, and the skew stays inside 0.5 ns.

Fixes in the flow, each at its cause and with every spare group in its
place: cause B, each spare takes its reset from a net with room under the
fanout limit; causes A and E, every buffer of a reset tree whose net
spans more than 250 um becomes ``sg13g2_buf_16`` before global route, at
both levels (58 of the partition's 497 reset nets and 19 of the top's 619
in trials on a1 and a5); causes C and D, the leaf balance and the routed
trim above, with the root balance left as it was. Flat timing now fails
under +0.200 ns at the slow corner in mode func, and failed so on t34:

::

   flat timing: func slow setup 0.081 ns is under the 0.200 ns target

Not run
=======

Sign-off itself on a1 to a6; the routed trim with cells to swap on a
routed database before the candidate; a reset tree trial past global
route (trials on the trees of a1 and a5 ran global route with it, without overflow); the fast corner
and shift mode of the analyses above, which read the slow corner in mode
func. A first candidate run of 851ad56 (r12) was stopped in the
partition's route once a4 had shown its trim could not move the
extremes.
