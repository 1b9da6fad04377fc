..
   ===========================================================================
   s03_release.rst : clean make signoff of ea7f869 and release 1.0
   ===========================================================================

=======================================================
Runs q18 and t18: make signoff at ea7f869, release 1.0
=======================================================

``make signoff RECORD=1 FLOW_THREADS=8`` ran as one command on a clean
clone of commit ea7f869 in the project's own checkout path, so that the
lock check compared the locked limits (``PASS lock 2 of 2`` at both
levels). Both levels were rebuilt from RTL to GDS; the partition's whole
sign-off ran beside the top's flow, the top's after both, then the
project's checks. It took 107 minutes (user 561 minutes) and ended with
exit status 2, because the rule report failed; every other step passed.
``signoff run --release`` at both levels and ``make handoff`` followed in
the same clone.

.. image:: pictures/t18_hoheria_tcc_route.png

Verdicts
========

.. code-block:: text

   SIGNOFF PASS tcc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hoheria_tcc: 30 passed; not applicable: frozen, rebuilt, faults, record
   rule_report: 573 exceptions in tcc_quadrant
   rule_report: 936 exceptions in hoheria_tcc
   flat timing: func slow setup 0.065 hold 0.244
   flat timing: func fast setup 2.474 hold 0.038
   level figures: tcc_quadrant slow, all within their targets
   level figures: tcc_quadrant fast, all within their targets
   level figures: hoheria_tcc slow, all within their targets
   level figures: hoheria_tcc fast, all within their targets
   SCAN FLUSH PASS tcc_quadrant: 2 chains, 2789 flip-flops, 1787 cycles
   SCAN FLUSH PASS hoheria_tcc: 11 chains, 14601 flip-flops, 1979 cycles
   four_state: PASS

The top's DRC ran without the kit's extra rules (signoff/hoheria_tcc.toml:
with them it had not ended after 110 minutes), and neither level's DRC
checked density; the partition's ran them (862 rules, 2,976 s).

Figures
=======

================================== ================= =================
Figure                              q18 partition     t18 top
================================== ================= =================
Setup / hold, mode func (ns)        +0.243 / +0.043   +0.065 / +0.062
Worst capacitance, slow (fF)        274 of 300        284.7 of 300
Clock slew (ps)                     63.1 of 150       84.2 of 150
Clock insertion / skew, slow (ns)   1.883 / 0.209     4.067 / 0.391
IR drop, static                     0.105%            0.074% (0.179% both)
Utilization                         51.95%            88.60% with partitions
Power, workload, typical (mW)       17.03             93.92
Placed cells                        23,087            23,736 (92,788 all levels)
Rule report exceptions              573               936
================================== ================= =================

The rule report's exceptions are all clock trunk pieces on Metal2 and
Metal3 (no padding, no reserved-track exception): the default flow's
detailed route joins trunk pins sideways. The flow's trunk routing
(``TRUNK_ROUTE=1``) took both levels to zero before the top's ECO round,
but is not yet the default (c05_trunk_route.rst).

The clock balance passes at both corners with sign-off's parasitics of
each corner: ``axi_clk`` less ``core_clk`` at the crossing registers
+0.030 ns slow, -0.042 ns fast (the ECO round's own extraction read
+0.031 and -0.042 and resized nothing). The ``axi_clk`` chain is a
``sg13g2_buf_16`` and six ``sg13g2_dlygate4sd3_1`` (c04_clock_balance.rst).

The partition's electrical check passes: the repair after the
global-route diodes (q15) holds the worst capacitance to 274 fF.

The top's ECO round repaired setup +0.030 ns and hold -0.013 ns on its own
extraction (37 cells); its detailed route refused the stored wires at
off-grid partition pins (DRT-1010), and it routed the whole top again.
Its antenna check then found nothing to repair, so no second detailed
route ran in that session; one would have met the same refusal.

Release runs and hand-off
=========================

In the same clone, after ``make signoff``:

.. code-block:: text

   signoff run signoff/tcc_quadrant.toml --release   SIGNOFF PASS tcc_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults   (15.5 min)
   signoff run signoff/hoheria_tcc.toml --release    SIGNOFF PASS hoheria_tcc: 31 passed; not applicable: frozen, rebuilt, faults            (21.8 min)
   make handoff FLOW_THREADS=4                       handoff check: PASS   (14.7 min)

The release runs compared each level's figures with runs/signoff.csv as
that run had just written it (record passed). The hand-off check's worst
Liberty arc against the level's own timing is 0.590% (top, fast,
``scan_out[10]`` clock to output), all 833 and 3,332 Metal5 and 313
TopMetal1 reserved channels are open in the LEFs, and the pin orders
equal the committed ones. The manifest names the commit as
``ea7f869...-dirty``, because ``RECORD=1`` had rewritten runs/signoff.csv
in the clone, and the run as ``unrecorded``, because ``HANDOFF_RUN`` was
not given; no source of the views differed from the commit.

Release 1.0 is commit ea7f869 with these verdicts. It is not signed off:
the rule report misses at both levels (signoff/pending).
