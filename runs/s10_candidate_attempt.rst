..
   ===========================================================================
   s10_candidate_attempt.rst : first release 1.3 candidate attempt
   ===========================================================================

=================================================================
Runs q31, q32 and t36: the first attempt at release 1.3's candidate
=================================================================

``make signoff RECORD=1 FLOW_THREADS=8`` was started from an empty build
folder in a fresh clone of commit a277694 (run r13: q31 and t35), and
then of 50254b4 (run r14, 7 threads: q32 and t36), which carry the clock
and ECO plan of specification section 9.1 and the reset tree and spare
reset changes of record c10. Neither became the candidate.

- q31 (a277694) read 0.599 ns of partition flip-flop skew: the repeaters
  of the tree stage split one subtree of the lane 3 registers behind two
  buffers. The partition now takes the port buffer alone (50254b4); r13
  was stopped once its partition had shown this.
- q32 (50254b4) ended SIGNOFF PASS; its figures are below.
- t36 stopped in the trunk step, on a register tree net that the antenna
  repair's incremental global route had given a TopMetal1 guide
  (DRT-0155). Commit 42b7028 puts such a guide on Metal5. t36 was resumed
  by hand from its global route with that trunk route and the rest of
  50254b4's flow, so it is not a clean run of one commit.

.. code-block:: text

   SIGNOFF PASS tcc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   [ERROR DRT-0155] Guide in net clknet_5_16__leaf_core_clk_registers uses layer TopMetal1 (12) that is outside the allowed routing range [Metal4 (8), Metal5 (10)] with via access on [Metal1 (2)].

The partition's figures are given below against release 1.2 (q27) and
q30 (sign-off's report and the level figures at the slow corner).

======================================== ========== ========== ==========
Figure                                   q27        q30        q32
======================================== ========== ========== ==========
Setup, slow, sign-off (ns)               +0.636     +0.253     +1.324
Hold, fast, sign-off (ns)                +0.067     +0.058     +0.039
Flip-flop skew, slow (ns, bound 0.5)     0.322      0.448      0.486
Clock net slew, worst, slow (ns, 0.3)    --         0.309      0.194
Clock slew at registers (ps)             88.1       122.8      114.0
Placed cells                             23,248     23,892     23,820
Registers                                2,789      2,789      2,789
Power, window (mW)                       55.545     56.609     56.544
IR drop (%)                              0.092      0.115      0.086
======================================== ========== ========== ==========

The reset tree's strong drivers (66 of the 474 nets of ``rst_sync_n``
given an ``sg13g2_buf_16``) took the partition's worst recovery path from
+0.253 to +1.324 ns. Its hold fell 19 ps at the fast corner, still
positive.

Top t36
=======

t36 was resumed by hand from its global route at 02:37 with 42b7028's
trunk route (``trunk: 2 guides above Metal5 put on it``, then 591 trunk
nets routed with no marker), and the rest of 50254b4's flow: detailed
route (0 violations), antennas, the ECO round with its trim, check and
mends, and final. The round's trim and check read:

.. code-block:: text

   branches: trim pass 0, 79 swaps, spread 0.418 planned, 0.418 read
   branches: 186 of 190 branches with cells to swap, 79 trim swaps, core_clk register spread 0.460 -> 0.418 ns at the slow corner
   eco: 1 chain cells swapped, axi_clk less core_clk +0.014 ns fast, +0.145 ns slow
   eco: before setup +0.289 ns, hold -0.029 ns, slew violators 0, capacitance violators 0
   eco: mended setup +0.289 ns, hold +0.061 ns, slew violators 0, capacitance violators 0
   eco_check: fast func: hold 0.0496
   eco_check: fast shift: hold 0.0496
   eco_check: slow func: setup 0.2892
   eco_check: slow func: axi 0.1338
   eco_check: slow func: skew 0.3980
   eco_check: slow func: slew 0.2287 clkbuf_partition_repeat_net
   eco_check: left to the level figures: check_2_slow_func axi_clk less core_clk 0.1338 ns, over 0.095
   eco: the check of round 2 passed

The trim brought the top's register skew under its bound for the first
time in a routed top (0.398 ns at the check, 0.513 ns in t34). The
``axi_clk`` chain's trim section had been pushed to its short end by the
tree stage (seven of eight ``sg13g2_dlygate4sd1_1``), because the routed
top read 0.139 ns fast and 0.335 ns slow under the stage's estimate,
where its targets assumed 0.181 and 0.550. With the only ``sd2_1`` swapped
in the round, the mends had nothing left to swap, and the check left the
balance, +0.134 ns at the slow corner against 0.1 ns, to the level
figures. The tree stage's targets are now t36's own (not yet run).

Sign-off of t36 and the project checks, run by hand in the same clone as
``make signoff`` runs them:

.. code-block:: text

   SIGNOFF PASS hoheria_tcc: 30 passed; not applicable: frozen, rebuilt, faults, record
   rule_report: tcc_quadrant has no exception
   rule_report: hoheria_tcc has no exception
   flat timing: func slow setup 0.289 hold 0.181
   flat timing: func fast setup 2.647 hold 0.039
   level figures: hoheria_tcc slow, 1 outside their targets
     axi_clk - core_clk         0.134  |+0.134| ns at crossing registers at most 0.100 FAIL
   SCAN FLUSH PASS hoheria_tcc: 11 chains, 14913 flip-flops, 2008 cycles
   FOUR STATE PASS start=released: 9 ports known in 204 checks
   spare_check: FAIL (64)
   FAIL connection: spare_top_n27_dff_core_0/SCE reaches hold6013/X (sg13g2_dlygate4sd3_1), not port scan_en through buffers

The spare check failed on the 64 spare flip-flops whose scan enable now
reaches ``scan_en`` through a hold repair delay cell. A delay cell passes
a signal as a buffer does, and the check already takes delay cells on
the clock, reset and scan input traces, so it now takes them on the scan
enable too; run again on t36's database so, it passed at both levels.

The top's figures are given below against release 1.2 (t31) and t34.

====================================== ========== ========== ==========
Figure                                 t31        t34        t36
====================================== ========== ========== ==========
core_clk skew, slow (ns, bound 0.5)    0.876      0.513      0.398
Worst clock net slew, slow (ns, 0.3)   --         0.453      0.229
core_clk mean arrival, slow (ns)       3.447      3.474      4.038
Latest partition pin, slow (ns)        1.683      1.794      2.077
axi_clk less core_clk, slow (ns)       +0.047     +0.008     +0.134
Hold, fast, sign-off (ns, target 0.03) +0.010     +0.052     +0.050
Hold, fast, flat timing (ns)           +0.010     +0.052     +0.039
Setup, slow, sign-off (ns)             +0.579     +0.399     +0.289
Setup, slow, flat timing (ns, 0.2)     +0.548     +0.081     +0.289
Placed cells                           23,404     24,234     25,083
Clock power, top (mW)                  --         12.326     13.612
Power, whole block, window (mW)        269.397    274.231    275.955
IR drop, top (%)                       --         0.088      0.085
Rule report exceptions                 0          0          0
====================================== ========== ========== ==========

The check's figures equal sign-off's to the picosecond (setup +0.2892,
hold +0.0496 at the fast corner, +0.1811 at the slow corner, skew 0.398
ns). The extra 849 placed cells are mostly the branches' delay cells and
the clock repeaters; they cost 1.3 mW of clock power. Not run on t36:
the top's DRC with the extra rules, the stricter antenna deck,
``signoff run --release`` and the hand-off, since t36 is not a clean run
of one commit. Pictures: runs/pictures/q32_* and t36_*.
