..
   ===========================================================================
   s11_release_1_3_candidate.rst : release 1.3 candidate, runs q33 and t37
   ===========================================================================

==================================================
Runs q33 and t37: the candidate of release 1.3
==================================================

``make signoff RECORD=1 FLOW_THREADS=8`` ran from an empty build folder in
a fresh clone of commit 0a5c3a0 (run r15), from 04:53 to 07:32, the
top's DRC with the extra rules and the stricter antenna deck starting on
its GDS at 06:54. Both levels ended SIGNOFF PASS and every project check
passed, the level figures included, so no bound of release 1.3 is
missed. The commits after 0a5c3a0 up to the candidate change the fanout
room report, the pictures and documents, none of which the flow or
sign-off reads. The partition's run q33 equals q32 in every figure, as
its flow did not change.

.. code-block:: text

   SIGNOFF PASS tcc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hoheria_tcc: 30 passed; not applicable: frozen, rebuilt, faults, record
   rule_report: tcc_quadrant has no exception
   rule_report: hoheria_tcc has no exception
   flat timing: func slow setup 0.688 hold 0.208
   flat timing: func fast setup 2.630 hold 0.039
   level figures: tcc_quadrant slow, all within their targets
   level figures: hoheria_tcc slow, all within their targets
   level figures: hoheria_tcc fast, all within their targets
   SCAN FLUSH PASS hoheria_tcc: 11 chains, 14913 flip-flops, 2008 cycles
   FOUR STATE PASS start=released: 9 ports known in 204 checks
   spare_check: PASS   (both levels)

Clock tree, trim and check
==========================

The tree stage sized the ``axi_clk`` chain on the targets taken from t36
(0.139 ns fast, 0.335 ns slow over its estimate) and left cells to swap
both ways. The ECO round's trim moved 86 branches, and the check of its
result passed at the first round, with nothing to mend:

.. code-block:: text

   clock: 11 cells in the axi_clk chain (3 sg13g2_dlygate4sd1_1, 5 sg13g2_dlygate4sd2_1, 2 sg13g2_dlygate4sd3_1, 1 swapped by the trim), axi_clk less core_clk +0.099 ns fast, +0.313 ns slow in this estimate, against +0.139 and +0.335
   branches: 186 of 190 branches with cells to swap, 86 trim swaps, core_clk register spread 0.516 -> 0.423 ns at the slow corner
   eco: 0 chain cells swapped, axi_clk less core_clk -0.037 ns fast, +0.005 ns slow
   eco: mended setup +0.241 ns, hold +0.060 ns, slew violators 0, capacitance violators 0
   eco: the 315 changed nets routed, every other wire kept
   eco_check: fast func: hold 0.0586
   eco_check: slow func: setup 0.6877
   eco_check: slow func: skew 0.4028
   eco_check: slow func: slew 0.2570 clkbuf_partition_east_net
   eco: the check of round 0 passed

The round's check and sign-off read the same endpoints. Over the 11,263
setup and 11,261 hold endpoints of mode func at each corner, the largest
difference is 0.06 ps, and the twenty worst hold endpoints at the fast
corner and the twenty worst setup endpoints at the slow corner are the
same twenty on both sides, each within 0.01 ps (on t34, before the round
read the project's constraints, up to 97.2 ps apart). 5_route.odb and
6_final.odb are identical files. Sign-off's own copy of the database
writes 489 clock net names without the escape of their slash, so neither
side's SPEF can be read onto the other's database.

Before and after
================

The partition's figures against release 1.2 (q27) and q30, from
sign-off's report and the level figures. Power is on the workload's
traffic window at the typical corner. Hold cells are those that repair
named ``hold``.

=================================== ================ ================ ================
Figure                              q27              q30              q33
=================================== ================ ================ ================
Spare cells / groups                none             558 / 31         558 / 31
Spare share of cell area            --               2.21%            2.20%
Spares, largest distance (um)       --               188.25           188.25
Placed cells                        23,248           23,892           23,820
Cell area (um2)                     376,969          386,710          388,058
Utilization (%)                     50.39            51.10            51.20
Power, clock network (mW)           9.015            9.692            9.657
Power, registers (mW)               21.573           21.889           21.916
Power, logic (mW)                   8.738            8.809            8.753
Power, memories (mW)                16.219           16.219           16.219
Power, level, window (mW)           55.545           56.609           56.544
Registers                           2,789            2,789            2,789
core_clk insertion, slow (ns)       1.865            1.899            1.777
core_clk skew, slow / fast (ns)     0.322 / 0.138    0.448 / 0.169    0.486 / 0.184
Clock net slew, worst, slow (ns)    --               0.309            0.194
Hold cells                          436              425              385
Setup, slow / fast (ns)             +0.636 / +2.996  +0.253 / +3.023  +1.324 / +3.054
Hold, slow / fast (ns)              +0.236 / +0.067  +0.231 / +0.058  +0.208 / +0.039
Hold, shift, fast (ns)              +0.067           +0.058           +0.039
DRC, sign-off (extra rules in)      clean            clean            clean
IR drop (%)                         0.092            0.115            0.086
=================================== ================ ================ ================

The top's figures against release 1.2 (t31) and t34, the same way, with
flat timing from ``make flat-timing``:

=================================== ================ ================ ================
Figure                              t31              t34              t37
=================================== ================ ================ ================
Spare cells / groups                none             723 / 42         723 / 42
Spare share of cell area            --               2.40%            2.32%
Spares, largest distance (um)       --               185.85           185.85
Placed cells                        23,404           24,234           25,069
Cell area (um2)                     414,558          426,275          440,248
Utilization (%)                     88.15            88.32            88.52
Power, clock network (mW)           12.043           12.326           13.666
Power, registers (mW)               24.678           24.991           24.903
Power, logic (mW)                   10.497           10.478           11.272
Power, partitions (mW)              222.179          226.436          226.178
Power, whole block, window (mW)     269.397          274.231          276.018
Registers                           3,481            3,481            3,481
core_clk insertion, slow (ns)       3.447            3.474            4.057
core_clk skew, slow / fast (ns)     0.876 / 0.349    0.513 / 0.184    0.403 / 0.146
axi_clk insertion, slow (ns)        3.451            3.481            4.049
axi_clk skew, slow / fast (ns)      0.028 / 0.010    0.049 / 0.016    0.042 / 0.016
axi_clk less core_clk, slow / fast  +0.047 / +0.040  +0.008 / +0.046  +0.005 / -0.037
Clock net slew, worst, slow (ns)    --               0.453            0.257
Partition pins, spread slow / fast  74 / 46 ps       86 / 54 ps       31 / 12 ps
Latest partition pin, slow (ns)     1.683            1.794            2.162
Hold cells                          1,492            1,553            2,127
Setup, slow / fast (ns)             +0.579 / +2.662  +0.398 / +2.602  +0.688 / +2.592
Hold, slow / fast (ns)              +0.232 / +0.010  +0.245 / +0.052  +0.224 / +0.059
Hold, shift, fast (ns)              +0.010           +0.052           +0.059
Flat setup, slow / fast (ns)        +0.548 / +2.660  +0.081 / +2.622  +0.688 / +2.630
Flat hold, slow / fast (ns)         +0.232 / +0.010  +0.234 / +0.052  +0.208 / +0.039
Rule report exceptions              0                0                0
DRC, sign-off (extra rules out)     clean            clean            clean
DRC, extra rules                    not run          timed out        timed out
IR drop (%)                         0.078            0.088            0.092
=================================== ================ ================ ================

Every bound of release 1.3 is met: register skew 0.403 ns (0.5), clock
net slew 0.257 ns (0.3), the ``axi_clk`` balance +0.005 and -0.037 ns
(0.1), hold +0.059 ns at sign-off and +0.039 ns in flat timing (0.030),
flat setup +0.688 ns (0.200). The whole block draws 276.018 mW on the
window, 16.6 mW under the goal; the branches' delay cells and the clock
repeaters add 1.3 mW of clock power over t34. The extra hold cells
against t34 come with the ECO round's reading of the project's
constraints, whose port budgets are sign-off's.

Margins for a fix in the metal layers
=====================================

The margins that release 1.3 leaves for a change made in the metal and
via layers alone are given below (sign-off and flat timing of t37 and
q33, the spare check, and ``make fanout-room`` on the final databases).

=================================== ===================== =====================
Margin                              Partition (q33)       Top (t37)
=================================== ===================== =====================
Setup, slow, sign-off / flat (ns)   +1.324 / --           +0.688 / +0.688
Setup, fast, sign-off / flat (ns)   +3.054 / --           +2.592 / +2.630
Hold, slow, sign-off / flat (ns)    +0.208 / --           +0.224 / +0.208
Hold, fast, sign-off / flat (ns)    +0.039 / --           +0.059 / +0.039
Spares, largest distance (um)       188.25 (200)          185.85 (200)
Reset tree, nets / at the limit     474 / 231             618 / 323 (core),
                                                          20 / 7 (axi_clk)
Scan enable tree, nets / at limit   559 / 218             637 / 351
=================================== ===================== =====================

The fanout limit is the kit's 8 on every input. A fix that takes a spare
flip-flop keeps its reset and scan enable, so it needs no room there; a
new load on either tree must go on one of the nets below the limit. The
flat hold of +0.039 ns at the fast corner is the partition's own worst
path seen from the top (``u_quadrant1``), within 9 ps of the target.

The partition's hold at the fast corner fell from +0.058 ns (q30) to
+0.039 ns (q32, q33) because another endpoint became the worst: the scan
hop from lane 3's gated tree (``ram_wdata[2]``) into
``g_lane[3].u_lane/coef_word[0]/SCD`` on the ungated tree went from
+0.095 to +0.039 ns, with its launch clock 38.6 ps earlier, its capture
clock 23.7 ps later and 6.1 ps less reconvergence credit; its data path
did not change. About 13 ps comes from the port buffer beside
``core_clk``, which sharpened the slew into the tree's root from 0.126 to
0.077 ns, so the tree builder rebuilt the top levels and three lane gates
arrive 23 ps earlier. About 43 ps comes from the lower levels of both
trees, rebuilt and routed on a placement that the spares' reset choice
changed (78 repair buffers after global placement instead of 101); the
largest part is the capture leaf, routed 1,260 um instead of 1,200. No
hold cell was on this path in either run, and the reset drivers do not
touch it. How the 43 ps divides between placement, clustering and
routing was not established.

The root balance window (cause D of record c10) is unchanged: the tree
stage read the top registers +0.021 ns after the partitions' flip-flops
(inside its 0.1 ns window, so no cell was added), and the routed top
reads them 0.099 ns after (4.057 ns against a partition pin mean of 2.145
ns and a partition insertion of 1.8125 ns at the slow corner).

Extra-rule DRC and antennas
===========================

``make drc-extra DRC_PATIENCE=1.55`` ran on t37's GDS (sha256
4bd94ccc...) from 06:54 to 11:41 and timed out. The back-end, front-end,
wells and four of the six extra parts ended clean; the extra front-end
part (NW, Act, Gat and fill rules) and the latch-up part (LU.c, LU.c1)
had not ended after 279 minutes, each running on one core:

.. code-block:: text

   error run: klayout had not finished after 279 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
   SIGNOFF FAIL hoheria_tcc_drc (not signed off): 0 passed; failed: drc

Those two parts have now not ended after 177 (t33), 324 (t34) and 279
minutes (t37). The partition's own sign-off runs every extra rule clean. The
stricter copy of the kit's antenna deck ran on the same merged GDS in 40
minutes and flagged one gate, an input of ``g_lane[1].u_lane/_7782_``
(``sg13g2_or4_1``) inside the partition, at a cumulative Metal1 to Metal4
ratio of 200.02 against 200 (Metal4 168.46, Metal3 29.35), within the 220
that the kit's sign-off notes allow to stand; sign-off's antenna check and
the kit's own deck pass at both levels.

Pictures
========

runs/pictures/q33_* and t37_* (routed layout, units, clock tree, spares,
a detail). The thin diagonal across each partition's south-west corner is
the viewer's mark of the instance's orientation, and the TopMetal1
stripes over the partitions are the partition's own VDD and VSS pins,
which the viewer draws with the instance pins; both legends now say so.

Hand-off of the candidate
=========================

``make handoff`` (``HANDOFF_RUN='q33, t37'``, four threads) ran in the
candidate's clone from 07:39 to 07:59 and its check failed on one arc of
the top's fast view:

.. code-block:: text

   timing hoheria_tcc   slow  clock_to_output   358 figures, worst  0.449%  ser_frame[79] fall: model 5.5950, routed 5.6202 ns
   timing hoheria_tcc   fast  clock_to_output   358 figures, worst  1.076%  ser_frame[79] fall: model 2.5252, routed 2.5527 ns
   handoff check: hoheria_tcc_fast.lib: clock_to_output ser_frame[79] rise is 2.5537 ns in the model and 2.5809 ns in the routed level (u_formatter/ser_frame[79]$_DFF_PN0_/Q), 1.06% apart
   handoff check: FAIL, 2 problems

Every other view passed, the GDS check included (sha256 of the hand-off
GDS: tcc_quadrant be717883..., hoheria_tcc 41ee5c25...). The port net of
``ser_frame[79]`` carries 0.570 pF at the typical corner (0.113 pF for
``ser_frame[78]``). The output buffer ``output606`` stands at the
formatter, 370 um east of its port, beside a row at the north edge that
global route found congested (overflow at x = 2,326 um, y = 1,649 um,
through its 30th extra iteration). Global route took the net around it,
and repair at global route found the detour over the slew limit and put
``wire6124`` (``sg13g2_buf_8``) on it at x = 3,065 um, 950 um east of the
port. The net from that buffer to the port is the one a Liberty view
lumps at the pin, without its resistance, so the view's arc reads 27 ps
early at the fast corner. In t31, t34 and t36 ``output606`` drove the
port itself.

The fix at its cause puts each output port's buffer beside its port
after global placement (flow/hoheria_tcc/place.tcl), so that no port net
is long whatever route and repair do upstream. A trial of it (run pt2)
started from t37's database before global placement and ran placement,
the tree and global route at four threads: all 176 output ports were
driven by their own buffers at global route, the farthest 69.3 um from
its port after legalization (in t37, 155 of them, the farthest 802.8 um,
and 21 ports behind repair buffers), global route ended without
overflow after 17 extra iterations instead of 30, with 2,532 mm of wire
instead of 2,584 mm, and repair there found no setup violation. The fix
needs the second candidate run that the release allows.

Repeat
======

A second clean ``make signoff FLOW_THREADS=8`` of the candidate commit
01c7c01 started at 07:38 in a fresh clone (runs q34 and t38). Both
levels repeat the candidate exactly: the final databases, DEF and
netlists of q34 and t38 are identical to q33's and t37's file for file,
and the flow's GDS differs only in the date stamps of its library and
cell records (201 records in the partition's, 212 in the top's), which
the hand-off GDS leaves out. q34 ended SIGNOFF PASS with its record
check comparing it with runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS tcc_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hoheria_tcc: 31 passed; not applicable: frozen, rebuilt, faults
   flat timing: func slow setup 0.688 hold 0.208
   flat timing: func fast setup 2.630 hold 0.039
   level figures: hoheria_tcc slow, all within their targets
   SCAN FLUSH PASS hoheria_tcc: 11 chains, 14913 flip-flops, 2008 cycles
   spare_check: PASS   (both levels)

Its ``make handoff`` (10:27 to 10:45) wrote hand-off GDS with the same
checksums as the candidate's and failed its check on the same arc with
the same figures:

.. code-block:: text

   be717883c1b63182aefffc1cd6eb6f2daf251e72108393e027d8556f432c9dac  tcc_quadrant.gds  (q33 and q34)
   41ee5c25cffc03872a4786e314bf2a42aeb066cdaddec1ac6a7f698d90fe5693  hoheria_tcc.gds   (t37 and t38)
   timing hoheria_tcc   fast  clock_to_output   358 figures, worst  1.076%  ser_frame[79] fall: model 2.5252, routed 2.5527 ns
   handoff check: FAIL, 2 problems

``signoff run --release`` then passed at both levels in the same clone,
comparing each level's figures with runs/signoff.csv as the candidate
wrote it:

.. code-block:: text

   signoff run signoff/tcc_quadrant.toml --release   SIGNOFF PASS tcc_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults   (10:46 to 10:58)
   signoff run signoff/hoheria_tcc.toml --release    SIGNOFF PASS hoheria_tcc: 31 passed; not applicable: frozen, rebuilt, faults            (10:58 to 11:19)
