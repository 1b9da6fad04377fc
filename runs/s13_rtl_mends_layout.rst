..
   ===========================================================================
   s13_rtl_mends_layout.rst : both levels laid out again with the RTL mends
   ===========================================================================

=====================================================
Runs q36 and t40: the RTL mends of d87797d laid out
=====================================================

Commit d87797d mends two faults of the RTL (record b04) and times
``scan_en`` in mode shift at both levels. Both levels were laid out again
by ``make signoff RECORD=1 FLOW_THREADS=8`` from an empty build folder in
a fresh clone (run r18). The partition passed at once. The top's first
attempt (t40a) missed the clock bounds at the ECO round's check, so it was
stopped, the cause was fixed in commit 20f8b22, and the same command ran
again in the same clone. Its stamps hash the content of each stage's
inputs, so the partition's flow was kept, its sign-off ran again, and the
top was redone from the clock tree stage. Both levels ended SIGNOFF PASS
and every project check passed.

.. code-block:: text

   SIGNOFF PASS tcc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hoheria_tcc: 30 passed; not applicable: frozen, rebuilt, faults, record
   rule_report: tcc_quadrant has no exception
   rule_report: hoheria_tcc has no exception
   flat timing: func slow setup 0.519 hold 0.119
   flat timing: func fast setup 2.489 hold 0.062
   flat timing: shift slow setup 17.128 hold 0.119
   flat timing: shift fast setup 21.190 hold 0.061
   level figures: tcc_quadrant slow, all within their targets
   level figures: tcc_quadrant fast, all within their targets
   level figures: hoheria_tcc slow, all within their targets
   level figures: hoheria_tcc fast, all within their targets
   SCAN FLUSH PASS tcc_quadrant: 2 chains, 2851 flip-flops, 1828 cycles
   SCAN FLUSH PASS hoheria_tcc: 11 chains, 14911 flip-flops, 2008 cycles
   FOUR STATE PASS start=released: 9 ports known in 204 checks
   FOUR STATE PASS start=asserted: 9 ports known in 205 checks
   spare_check: PASS   (both levels)
   antenna_strict: PASS (no marker)

Scan enable in shift
====================

Mode shift now holds only ``test_mode`` and, at the top, both resets.
``scan_en`` carries the shift budget of 16.0 / 0.0 ns, so sign-off times
its paths to every scan flip-flop. The clock gates' test enable is
``scan_en`` OR ``test_mode``, which ``test_mode`` at 1 holds open, so no
path from ``scan_en`` ends at a gate in this mode. Each level gained about
3,000 timed endpoints and lost one exception. From sign-off's reports,
worst paths from ``scan_en``:

=============== =================== ============================== =========
Level           Check, corner       Endpoint                       Slack ns
=============== =================== ============================== =========
tcc_quadrant    hold, fast          ``g_lane[1].u_lane/ram_wdata`` +0.046
tcc_quadrant    setup, slow         ``u_cfg/coef_addr[1]``         +20.368
hoheria_tcc     hold, fast          not among the worst paths      > +0.061
hoheria_tcc     setup, slow         ``u_divider3`` remainder       +16.866
=============== =================== ============================== =========

The partition's ``scan_en`` hold is its worst hold in either mode
(+0.046 ns against +0.065 ns in func), 16 ps above the bound of +0.030 ns
that the flat timing applies. The flow had already repaired it, since its
own constraints leave ``scan_en`` free with no input delay.

Branch balance at the top
=========================

In t40a the ECO round's check read at the slow corner:

.. code-block:: text

   eco_check: slow func: setup 0.0829
   eco_check: slow func: skew 1.0102
   eco_check: slow func: slew 0.9815 core_clk_branch_4844330
   eco_check: left to the level figures: clock net core_clk_branch_4844330 slew 0.9815 ns, over 0.300

``core_clk_branch_4844330`` was a delay cell's net of leaf 65 of the
ungated register tree. The tree builder had put ``u_formatter/ser_frame[84]``
on that leaf 490 um from its buffer, and one of its dummy loads there was
an ``sg13g2_buf_8``. The branch balance took that dummy for a further
tree buffer, counted the leaf as mixed and put the leaf's delay chain
after its buffer, beside the first register. An ``sg13g2_dlygate4sd1_1``
then drove the register 560 um away. The balance planned 3.961 ns for that
leaf against a target of 3.513 ns, and the late output register took most
of the setup margin. Commit 20f8b22 skips buffers and inverters with no
output net when it sorts a leaf's loads, so that the chain goes ahead of
the leaf buffer. The leaf then planned 3.490 ns.

=========================== ============= ============ ============
ECO round's check, slow     t39           t40a         t40
=========================== ============= ============ ============
Setup, func (ns)            +0.466        +0.083       +0.519
Register skew (ns)          0.430         1.010        0.406
Worst clock net slew (ns)   0.303         0.982        0.178
=========================== ============= ============ ============

Figures
=======

The figures below come from sign-off and the level figures. Run t39 is
the second candidate of record s12 (commit 32d3c72).

=========================================== ============= =============
Figure                                      q35, t39      q36, t40
=========================================== ============= =============
Partition setup, func slow (ns)             +1.324        +1.301
Partition hold, worst of both modes (ns)    +0.039        +0.046
Partition register skew, slow (ns)          0.486         0.398
Partition worst clock net slew (ns)         0.194         0.192
Partition utilization (%)                   51.2          51.44
Top setup, func slow (ns)                   +0.466        +0.519
Top hold, fast (ns)                         +0.043        +0.061
Top register skew, slow (ns)                0.430         0.406
Top worst clock net slew (ns)               0.303         0.178
Partition clock pin spread, slow (ns)       0.123         0.038
Latest partition clock pin, slow (ns)                     1.877
Top register insertion, slow (ns)                         3.931
axi_clk against core_clk, slow / fast (ns)  -0.053 -0.050 +0.019 +0.003
Flat timing, func fast hold (ns)            +0.039        +0.062
Power, whole block (mW)                     275.770       274.651
Synthesis cells, partition / top            20,104 17,355 20,679 17,407
Strict antenna deck, top GDS                279.05        no marker
=========================================== ============= =============

The partition's diodes beside its signal inputs (a6ac77d) cleared the
stricter antenna deck's marker behind ``cfg_run``, and the partition
branch's non-default rule (e781203) brought the top's worst clock net from
the branch to a register leaf.

Hand-off and release checks
===========================

In the same clone after sign-off, ``make handoff HANDOFF_RUN='q36, t40'``
passed its check, and ``signoff run --release`` passed at both levels:

.. code-block:: text

   timing tcc_quadrant  fast  clock_to_output   160 figures, worst  0.084%  cell_sum_e[6] rise: model 0.9564, routed 0.9572 ns
   timing hoheria_tcc   fast  clock_to_output   358 figures, worst  0.070%  s_axi_rdata[9] rise: model 1.9320, routed 1.9333 ns
   handoff check: PASS
   SIGNOFF PASS tcc_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hoheria_tcc: 31 passed; not applicable: frozen, rebuilt, faults

The hand-off GDS files have the sha256 checksums below.

============================= ==================================================================
File                          sha256
============================= ==================================================================
tcc_quadrant/tcc_quadrant.gds 032c75d88f6a93b94d165845a2da9f13f735f2327a8ac5a249080dc1d1c43618
hoheria_tcc/hoheria_tcc.gds   8dd51b81d8ad73e2df350904b65faca22ae54135be4360b59277736cb9ab39b5
============================= ==================================================================

Not run or unchecked
====================

- The partition's flow ran once, in the first attempt. Its sign-off ran
  twice, the second time with the new bench runs (15 items), both PASS.
- The top's extra-rule DRC (``make drc-extra DRC_PATIENCE=1.5``, from
  01:30) and the repeat of 20f8b22 in a fresh clone (run r19) had not
  ended when this record was written.
