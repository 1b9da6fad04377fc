..
   ===========================================================================
   c06_trunk_default.rst : trunk cells held in place, reset bound, default
   ===========================================================================

===============================================================
Runs q20, q21 and t21's reset bound: the trunk routing's misses
===============================================================

Record c05 left the trunk routing (``TRUNK_ROUTE=1``) with two misses: the
partition's trunk pass left 3 markers beside a Metal4 supply strap at lane
2 (q17: one trunk shorted to the strap; q19: two clock nets open at lane
2's clock gate), and the top's sign-off failed only on the reset input's
bound (t21: -0.006 ns). Both are found at their cause here, and the trunk
routing is the flow's default from commit bac1cbe. q20 and q21 ran in
work trees of their own on 8 threads, from the clock tree of the release's
partition (q18), beside the sign-off of another run.

.. image:: pictures/q21_tcc_quadrant_route.png

Trunk pins back under a strap (q20, commit 5cdfd47)
===================================================

The three pins in the trunk pass's markers of q17 and q19 stand under the
Metal4 VSS strap at x = 492.64 to 494.64 um in the database that the pass
read (5_1_grt.odb), although the clearing ahead of global route
(route.tcl, ``trunk::clear_stacks``) had moved 125 trunk cells clear of
the straps. A count of trunk pins whose box meets a Metal4 supply shape,
on q19's databases:

.. code-block:: text

   4_cts.odb     107   (before the clearing)
   5_1_grt.odb     3   clkbuf_0_g_lane[2].u_lane/lane_clk A at 493.14 561.37
                       clkbuf_2_2_0_g_lane[3].u_lane/lane_clk A at 494.10 992.29
                       clkbuf_1_1_1_g_lane[3].u_lane/lane_clk X at 515.81 915.38

The diodes of global route (flow/lib/antenna.tcl), their legalization
with the padding and the repair after them run after the clearing and
moved those three cells back. The antenna script now clears the trunk
cells' via stacks again after its last legalization, inside an
incremental global route. q20 is the partition's route and final stages
with it:

.. code-block:: text

   trunk: 841 trunk cells, 125 moved clear of Metal4 supply and macros, 0 without a clear place
   trunk: 841 trunk cells, 3 moved clear of Metal4 supply and macros, 0 without a clear place
   trunk: 294 trunk nets routed on Metal4 and Metal5, 0 markers, 294 held for the other nets
   rule_report: tcc_quadrant has no exception

Its sign-off then failed on the same two nets as q19:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 2 of 22906 loaded nets have no or partial parasitics (unrouted or open?): g_lane\[2\].u_lane/lane_clk, clknet_leaf_3_core_clk
   FAIL  lvs          9 of 10 items passed
           fail opens: 2 opens: clknet_leaf_3_core_clk is in 2 pieces, the smallest with g_lane[2].u_lane/u_clock_gate/u_icg/CLK (522.48, 557.55), [...]

A trunk cell moved by the antenna repair (q21, commit 75ea26b)
==============================================================

Lane 2's clock gate ``g_lane[2].u_lane/u_clock_gate/u_icg`` stands at
x = 521.28 um in the clock tree, in 5_1_grt.odb and in q17's final
database, and at 518.40 um in the final databases of q19 and q20; the
trunks' via stacks stay at its old pins (x = 528.96 um). It moved in the
antenna step after detailed route (flow/lib/antenna_step.tcl), whose
first legalization reported a largest move of 2.9 um. That step locks
every cell with a pin on a held trunk, but in a session on the database
ahead of the step, ``repair_antennas`` set one of the 841 locked cells
back to PLACED: the clock gate, whose enable pin took diode ANTENNA_130.
The legalization then moved it; a legalization with the gate still
locked left it in place. Record c05's reading of q19 (the main route not
reaching the gate's pins) was therefore wrong: the gate had moved.

The antenna repair with held trunks is now one procedure,
``trunk::repair_antennas_locked``, used by the antenna step and by the
top's ECO round: it locks the cells again after ``repair_antennas``, puts
back any that moved, and stops with an error if the legalization moves
one. Its first form, which only put moved cells back, stopped on that
error in q21's first try (the gate, unlocked, moved again). q21 is q20's
detailed route and final stages with the procedure:

.. code-block:: text

   antenna: 1 of 841 locked cells locked again after the repair
   antenna: 3 repair rounds on the detailed routes, 0 nets still over
   rule_report: tcc_quadrant has no exception
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   figures: wire_length_um=1.1389e+06 period_ns=8.333 setup_slack_ns=0.28142 hold_slack_ns=0.042388

Only those five sign-off checks ran on q21 (``--only``); the clean run of
record s04 runs all of them on the same flow.

The reset input's bound (t21, commit 43dd205)
=============================================

The top's SDC gave each reset port an input delay of 3.3 ns against the
clock's mean register arrival (``at_mean_arrival``, a reference pin at
4.48 ns in t21) and bounded its path to the synchronizer's first stage by
``set_max_delay 8.333 -ignore_clock_latency``. That option drops the first
stage's clock latency but keeps the reference pin's arrival inside the
input delay, so the bound left 8.333 - 4.48 - 3.3 - 0.34 (setup) =
0.21 ns for the port's buffer and wire: it measured the tree, and the trunk
routing's 0.2 ns of extra latency broke it. The bound is now counted as
every input budget is, from the port's budget after the mean arrival to
the first stage's own clock pin (``set_max_delay`` without the option).
Hoheria-TCC Integration Notes, section 2.4, say so. Timing alone on t21's database
with the new SDC (``signoff run --only slack``):

.. code-block:: text

   figures: period_ns=8.333 setup_slack_ns=0.25034 hold_slack_ns=0.040524

================================= ============== ============== ==============
Figure                            q19            q20            q21
================================= ============== ============== ==============
Trunk pins under Metal4 supply    3              0              0
Trunk-pass markers                3              0              0
Clock gate of lane 2 moved        2.88 um        2.88 um        no
Rule report exceptions            3              0              0
Sign-off                          LVS: 2 opens   LVS: 2 opens   5 checks pass
================================= ============== ============== ==============

What was not checked
====================

- q20's and q21's sign-offs were partial: q20's ran every check (its DRC
  had not ended when this record was written), q21's five. No top ran on
  their views; the clean run of record s04 does.
- t21's database was timed again with the new SDC only (slack); its other
  checks are those of record c05.
