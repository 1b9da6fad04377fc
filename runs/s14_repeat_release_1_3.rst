..
   ===========================================================================
   s14_repeat_release_1_3.rst : the layout of q36 and t40 built again, release 1.3
   ===========================================================================

==================================================================
Runs q37 and t41: a second clean build of the layout of q36 and t40
==================================================================

Runs q36 and t40 (record s13) laid out commit 20f8b22. Commit 05b2865
differs from it only in documents, records and the way the flow's stage
stamps name their inputs (bbba60f). It was cloned afresh on a newly set-up
machine, with an empty build folder, and built and judged by

.. code-block:: text

   make signoff FLOW_THREADS=8
   make handoff FLOW_THREADS=8 HANDOFF_RUN='q37, t41'
   signoff run signoff/tcc_quadrant.toml --release --out build/signoff/release_tcc_quadrant
   signoff run signoff/hoheria_tcc.toml --release --out build/signoff/release_hoheria_tcc
   make drc-extra DRC_PATIENCE=1.5

``make signoff`` ran without ``RECORD=1``, so sign-off's record check held
every figure against runs/signoff.csv, which holds the figures of q36
and t40. The lock check compared the locked limits, testbench and model.

Result
======

.. code-block:: text

   SIGNOFF PASS tcc_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hoheria_tcc: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       17 of 17 items passed     (tcc_quadrant)
   PASS  record       19 of 19 items passed     (hoheria_tcc)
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
   handoff check: PASS
   SIGNOFF PASS tcc_quadrant: 30 passed; ...   (--release)
   SIGNOFF PASS hoheria_tcc: 31 passed; ...    (--release)

Every figure that the record check compares equals the recorded one of
q36 and t40 to the printed digits, except the partition's power, 56.198
against 56.199 mW. Flat timing and the project checks print the figures
of s13 unchanged. The hand-off GDS files have the same sha256 checksums
as those of q36 and t40:

============================= ==================================================================
File                          sha256
============================= ==================================================================
tcc_quadrant/tcc_quadrant.gds 032c75d88f6a93b94d165845a2da9f13f735f2327a8ac5a249080dc1d1c43618
hoheria_tcc/hoheria_tcc.gds   8dd51b81d8ad73e2df350904b65faca22ae54135be4360b59277736cb9ab39b5
============================= ==================================================================

The hand-off manifest names commit 05b2865 and finds no file that differs
from it. The layout pictures of record s13 (runs/pictures/t40_* and
q36_*) show this layout too.

Run times
=========

On 8 threads a level, with the partition's and the top's synthesis side
by side: the partition's flow took 12 minutes to its final database, the
top's 39 minutes to its GDS, and the whole ``make signoff`` 62 minutes.
``make handoff`` took 10 more, and ``signoff run --release`` 19 minutes
for both levels.

Top DRC with the kit's extra rules
==================================

``make drc-extra DRC_PATIENCE=1.5`` ran on t41's GDS from 03:38 to
06:54, beside the top's sign-off at first, and passed. Seven of its nine
parts ended within 30 minutes; extra0 and extra4 took the rest. Every
part's marker database is empty:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11760 s
           note: black boxes, not checked inside: tcc_quadrant (passed in build/signoff/tcc_quadrant/report.json)
           note: density was not checked
   gds/wires pass 0 shapes of the database are missing from the GDS
   gds/cells pass 0 cells differ between the GDS and the database
   deck pass ran 862 KLayout rules
   SIGNOFF PARTIAL hoheria_tcc_drc (not signed off): 1 passed; not run: (every other check)

The partitions inside the top are judged by the partition's own sign-off,
which runs the extra rules; density is checked at neither level. The same
run on t40's GDS (record s13) was cut off with its machine and gave no
result.

Release 1.3
===========

With this run every bar of a release has passed on this layout: SIGNOFF
PASS at both levels with every project check passing, ``signoff run
--release`` at both levels and ``make handoff`` in both builds, the top's
DRC with the extra rules clean on t41's GDS, and the stricter antenna deck
clean on t40's, whose hand-off GDS is the same. The layout
of 20f8b22 is declared release 1.3 at the commit that adds this section.
