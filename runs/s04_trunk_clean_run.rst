..
   ===========================================================================
   s04_trunk_clean_run.rst : clean make signoff of 75ea26b, trunk routing
   ===========================================================================

==================================================================
Runs q22 and t22: make signoff at 75ea26b, with the trunk routing
==================================================================

``make signoff RECORD=1 FLOW_THREADS=8`` ran as one command on a clean
clone of commit 75ea26b in the project's own checkout path (lock check
compared, ``PASS lock 2 of 2`` at both levels), the first clean run with
the trunk routing as the flow's default. It took 91 minutes (user 522
minutes) and ended with exit status 2: the partition is signed off with
a clean rule report, the top is not. runs/signoff.csv was left at the
release's figures (q18, t18), because the top failed.

.. image:: pictures/t22_hoheria_tcc_route.png

Verdicts
========

.. code-block:: text

   SIGNOFF PASS tcc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL hoheria_tcc (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
     fail setup/func/slow_1p08V_125C: -0.10178 ns (at least 0), u_window/crossing_sum_e[164]$_DFF_PN0_/Q to u_rank/not_lower[54]$_DFF_PN0_/D; 2 of 7519 endpoints miss, by 0.1045 ns in all
   rule_report: tcc_quadrant has no exception
   rule_report: 10 exceptions in hoheria_tcc
   flat timing: func slow setup -0.102 hold 0.149
   flat timing: func fast setup 2.493 hold 0.020
   level figures: tcc_quadrant slow, all within their targets
   level figures: tcc_quadrant fast, all within their targets
   level figures: hoheria_tcc slow, 1 outside their targets     (axi_clk - core_clk +0.130 ns, at most 0.10)
   level figures: hoheria_tcc fast, all within their targets    (-0.036 ns)
   SCAN FLUSH PASS tcc_quadrant: 2 chains, 2789 flip-flops, 1787 cycles
   SCAN FLUSH PASS hoheria_tcc: 11 chains, 14601 flip-flops, 1979 cycles
   four_state: PASS

The partition q22 equals run q21 (record c06) in every sign-off figure:
the flow repeats exactly from a clean start on 8 threads. The top's DRC
ran without the kit's extra rules, and neither level's DRC checked
density, as in the release.

Figures
=======

================================== ================= ================= ================= =================
Figure                              q18 partition     q22 partition     t18 top           t22 top
================================== ================= ================= ================= =================
Setup / hold, mode func (ns)        +0.243 / +0.043   +0.281 / +0.042   +0.065 / +0.062   -0.102 / +0.020
Clock slew (ps)                     63.1              57.3              84.2              80.6
core_clk insertion / skew, slow     1.883 / 0.209     2.029 / 0.210     4.067 / 0.391     4.571 / 0.466
axi_clk less core_clk, slow / fast  n/a               n/a               +0.030 / -0.042   +0.130 / -0.036
IR drop, static                     0.105%            0.104%            0.074%            0.067%
Power, workload, typical (mW)       17.03             17.02             93.92             94.05
Rule report exceptions              573               0                 936               10
================================== ================= ================= ================= =================

The trunk routing puts the partition's registers 0.15 ns later (2.029
against 1.883 ns) with the same skew, and the top, whose delay chains
match the partitions' latency, 0.5 ns later.

The top's three misses
======================

Rule report: the 10 pieces are Metal2 and Metal3 wires of the four
``axi_clk`` chain nets ``axi_clk_delayed_0`` to ``_3``. The ECO round
read the clock balance at -0.198 ns fast and -0.278 ns slow on its
extraction and trimmed three chain cells (two spare ``sg13g2_buf_2`` to
``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd1_1``, a ``sg13g2_buf_4``
to ``sg13g2_buf_16``). Their nets changed, so the round routed them with
the other nets instead of holding them (``eco: 512 trunks held`` of 516).

Clock balance: the round's own extraction predicted +0.032 ns slow and
-0.064 ns fast after the trim; sign-off's parasitics of the final
database read +0.130 ns and -0.036 ns. In the release (t18) the two had
agreed within 1 ps. Not yet found: whether the difference is the four
rerouted chain nets, the ``core_clk`` leaf nets that the round routes
again, or the extraction of the trunk-routed wires.

Slack: two endpoints missed at the slow corner:

- ``u_rank/not_lower[54]`` (-0.102 ns): the path ends in a
  ``sg13g2_nand3_1`` (the kit's only size) driving 115 fF to the
  register, 1.33 ns, with a 1.56 ns slew at its D pin. The round's own
  extraction read the worst path to the same register at +0.10 ns
  before its repair; sign-off reads -0.102 ns after the round's full
  reroute.
- ``u_core_reset/_07_/A`` (-0.003 ns): the reset bound of commit 43dd205
  had no ``-to``, so it also ended at the test bypass gate of the reset
  synchronizer, which ``test_mode`` = 0 blocks and which has no clock
  latency to count against the input's 3.3 ns after the mean arrival
  (4.80 ns). The bound now ends at the synchronizer's first stage
  (``-to`` its D pin; the SDC stops if the pattern does not match one
  pin). ``signoff run --only slack`` on t22's database with that SDC
  leaves the first endpoint only:

  .. code-block:: text

     fail setup/func/slow_1p08V_125C: -0.10178 ns (at least 0), u_window/crossing_sum_e[164]$_DFF_PN0_/Q to u_rank/not_lower[54]$_DFF_PN0_/D; 1 of 7517 endpoints miss, by 0.1018 ns in all

Changed trunks routed alone in the round (t23, not adopted)
===========================================================

t23 is t22's ECO round again with the reset bound above and with the
round routing its changed trunks alone on Metal4 and Metal5
(``trunk::route``, as in the trunk step) before the full reroute, in the
same session. The trunk pass routed the four chain nets with 0 markers,
but the full reroute that followed ended with DRT-0206 (pins not
reached on three ``u_axil_slave`` nets), the failure that made the flow's
own trunk step a session of its own (DRT-0218 there). The change was not
committed. Next: route the changed trunks in a session of their own
between the round's repair and its full reroute.

Antenna ratios of t22 with the stricter deck
============================================

The stricter copy of the kit's antenna deck (record s02) ran once by hand
on t22's merged GDS, flat, in 24 minutes, as a diagnostic, not a project
check. It flags one gate, with two gate shapes at (100.46 to 100.59,
1592.0 to 1594.4) um, on Metal5, TopMetal1 and TopMetal2: a cumulative
ratio of 200.25 against 200 from Metal5 on (Metal5 alone 157.0), no
diode. Record s02 lists a gate at the same place and ratio on t13's GDS. The
partition-pin net that t13 showed at 319 is not flagged.
