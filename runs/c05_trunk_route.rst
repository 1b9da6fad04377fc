..
   ===========================================================================
   c05_trunk_route.rst : repair after the diodes, antennas with held trunks
   ===========================================================================

====================================================================
Runs q15, q16, q17, q19, t19: diodes, antennas and the trunk routing
====================================================================

Three misses of run c02 are followed here: the buffer that the global-route
diodes overloaded in q12, the antenna repair after detailed route that the
held trunks stopped (q11), and the trunk routing of both levels through to
a final database. Each ran in a work tree of its own beside other runs, on
4 to 6 threads.

.. image:: pictures/q17_tcc_quadrant_route.png

Repair with the diodes (q15, commit ea7f869)
============================================

In q12 a ``sg13g2_buf_1`` (``place4590``) drove a net from lane 3 to the
three other lanes, 1.2 mm long, with nine diodes that the repair on the
global routes had put at its three gate loads: 335.5 fF at sign-off's slow
corner against 300 fF. Global route estimated it at 0.26 to 0.28 pF with
13 loads, over the kit's fanout limit of 8 and over the flow's 20% margin,
but the flow's repair had run before the diodes.

flow/lib/antenna.tcl now runs the flow's repair again after the diodes,
on the global routes, and routes the nets that it changes again. Repair
stopped with EST-0104 (inconsistent parasitics state) until the
placement estimate was made first. q15 is q12's global route, detailed
route and final stage with it, from q13's clock tree:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0035] Found 2 fanout violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   antenna: repair with the diodes added 3 cells
   signoff --only electrical: PASS  electrical   19 of 19 items passed
     0 pins over; worst u_cfg/coef_wdata[15]$_DFF_PN0_/Q 274 fF (at most 300)

``place4590`` now drives two new buffers and lane 3, 586 um. Only the
electrical check ran on q15.

Antenna repair with the trunks held (q16, commit 6bdec0a)
=========================================================

Detailed route crashes writing access points back to a special net's
pins (odb::dbITerm::setAccessPoint), and new diodes need access points.
In the antenna step (flow/lib/antenna_step.tcl, a session of its own after
detailed route) each trunk is now held as special wires again and its pins
are taken off it (``trunk::detach``): the router sees the trunk and its
cells' pins as obstructions only. The trunk cells are locked while the
diodes are legalized with the padding; then the pins are joined again and
the plain wires restored (``trunk::attach``). The placement check then
reports the trunk cells under the held trunks as blocked layers, which is
printed and not stopped on.

q16 ran the step on the trunk-routed partition database of c02 (q11's
flow, detailed route at 0 violations, 9 nets over the antenna ratio):

.. code-block:: text

   antenna: 294 trunks held, 1134 of their pins taken off
   [INFO GRT-0015] Inserted 18 diodes.
   [INFO DRT-0199]   Number of violations = 152.   (then 13, 6, 0)
   antenna: 294 trunks released to plain wires
   antenna: 1 repair rounds on the detailed routes, 0 nets still over
   rule report: clock_trunk_layers 0, padding 0, reserved_Metal5 0, reserved_TopMetal1 0

Trunk routing of the partition to its final database (q17)
==========================================================

q17 is the partition's route and final stages with ``TRUNK_ROUTE=1``
(flow of commit 9433f77's antenna step, the rest of ea7f869), from the
clock tree of the clean run's partition (q18): global route with 117
diodes and 3 repair cells, trunk step (294 trunks on Metal4 and Metal5, 3
markers), detailed route with the trunks held (779 s, 0 violations), the
antenna step (8 nets over: 13 diodes, then 1 and 1 more, detailed route at
0 after each round, 0 nets left), fill and the final stage.

.. code-block:: text

   clock_trunk_layers                  0
   padding                             0
   reserved_Metal5                     0
   reserved_TopMetal1                  0
   total                               0
   clock trunks: 294 trunk nets from core_clk on Metal4 and Metal5, 2278 patches on stack landings

============================== ============== ==============
Figure                          q18 (default)  q17 (trunks)
============================== ============== ==============
Rule report exceptions          573            0
Setup, flow's final report      +0.30 ns       +0.26 ns
Setup / hold at sign-off        +0.243/+0.043  +0.258/+0.038
============================== ============== ==============

Sign-off of q17, and q19
========================

q17's sign-off passed 27 checks, DRC, timing (setup +0.258 ns, hold
+0.038 ns), electrical, clocks, antenna and IR drop among them, and failed
routing and LVS on one short:

.. code-block:: text

   FAIL  routing      4 of 6 items passed
           fail shorts: 1 shorts: VSS to g_lane[2].u_lane/lane_clk on Metal4 at 494.350 561.540 um
   FAIL  lvs          9 of 10 items passed
           fail shorts: 1 shorts: VSS [...] with g_lane[2].u_lane/lane_clk [g_lane[2].u_lane/u_clock_gate/u_icg/GCLK (525.36, 557.55)]

The trunk pass had left that short among its 3 markers, and the trunk was
held with it. Since commit d5176dc a trunk in a marker of the trunk pass is
not held: its wire is removed and the main detailed route routes it. q19
is q17's route and final stages again with that change: the trunk pass
left the same 3 markers on the same 2 trunks, which the main route then
routed; the rule report reads 3 exceptions (their Metal3 pieces), and
sign-off found both nets open at the lane 2 clock gate's pins instead of
the short:

.. code-block:: text

   fail opens: 2 of 22906 signal nets open: clknet_leaf_3_core_clk (g_lane[2].u_lane/u_clock_gate/u_icg/CLK on Metal1 at 524.138 557.440 um does not reach ...), g_lane[2].u_lane/lane_clk (...)

The main route runs with the access points of global route
(``-no_pin_access``), and it did not reach that clock gate's pins.
(Record c06 corrects this: the clock gate had moved 2.88 um in the
antenna step, away from the trunks' via stacks on its pins.) The
clock gate of lane 2 and the Metal4 supply strap beside it are the cause
in both runs; placing the trunk cells clear of the straps' Metal4 alone
left this one too close. Not tried: a wider keep-out round the straps for
the trunk cells, or routing the trunks in a marker again in the trunk pass.

Trunk routing of the top to its ECO round (t19)
===============================================

t19 is the top's route stage with ``TRUNK_ROUTE=1`` (flow of commit
9433f77) from the clean run's clock tree (t18), with q18's partition
views: global route with 13 diodes, trunk step (507 trunks on Metal4 and
Metal5, 0 markers), detailed route with the trunks held (956 s, 0
violations), the antenna step (11 diodes, 1 round, 0 nets left), fill.

.. code-block:: text

   rule report of 5_3_fillcell.odb (before the ECO round):
   clock_trunk_layers                  0
   padding                             0
   reserved_Metal5                     0
   reserved_TopMetal1                  0
   total                               0
   clock trunks: 507 trunk nets from core_clk, axi_clk on Metal4 and Metal5, 3198 patches on stack landings

The ECO round then read -0.113 ns fast and -0.123 ns slow for the clock
balance on its extraction, and the trim found no change that gained: the
chain was all delay cells after a buffer, and the trim only resizes.
Commit 7145661 therefore keeps two small buffers in the chain for the trim
after routing. The round repaired setup -0.042 ns and hold -0.084 ns (71
cells); its detailed route of the changed nets refused the stored wires at
the partitions' pins (DRT-1010), and its full reroute, with the unchanged
trunks held and their pins taken off them, stopped too:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(514.335, 1435.98) end=(514.56, 1438.08), layer Metal5 on net clknet_leaf_12_core_clk
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1537.505, 1435.98) end=(1537.44, 1438.08), layer Metal5 on net delaynet_54_core_clk
   Error: eco.tcl, 231 DRT-1010

Both points are at the partitions' clock pins (x = 514.56 and 1537.44 um,
the pin at 501.12 um in each partition at 13.12 + 1023.36 N). The
partitions' origins lie 0.16 um off the top's 0.48 um grid for Metal2 and
Metal4, so that detailed route reaches their pins with jogs that it then
refuses to read. Not tried: routing the changed trunks in the ECO round
with the trunk pass, and placing the partitions on the top's grid, which
the 13.12 um pitch of the reserved TopMetal1 tracks rules out within this
outline (section 1.3 of the integration notes gives the grids).

The ECO round with the trunks held (t20, t21)
=============================================

t20 is t19's ECO round again with detailed route taking its access points
from ``pin_access`` (``-no_pin_access``), as after global route, in the
round's full reroute and antenna rounds (commit cf5e537): the full
reroute went from 9,012 violations to 0 in 7 passes, the antenna round put
8 diodes and routed to 0, and the final stage followed. Its rule report
reads 0 exceptions. Its sign-off (on q18's partition, whose report the
top's levels check read) failed two checks:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.006623 ns (at least 0), core_rst_n to u_core_reset/stage1$_DFF_P_/D
   FAIL  routing      5 of 8 items passed
           fail rules/Min_Area/Metal2: 1599 [...]: axi_clk at 6.720 1494.780 um, axi_clk_delayed_03719 at 101.280 1559.460 um [...]
           fail rules/Min_Area/Metal3: 1599 [...]
           fail rules/Min_Area/Metal4: 542 [...]
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL hoheria_tcc (not signed off): 28 passed; failed: routing, slack

The rule report of t20 counted 0 minimum-area patches on the trunks, where
t19 had 3,198. A probe in the round (t21's first try) read ``axi_clk``'s
wire with 2 patches after loading and none after the round's extraction:
extraction drops the router's minimum-area patches from the wires in the
session. The trunks kept their wires through the round, so they lost
them. The round now keeps each trunk's wire before extracting and writes
it back before holding it, and, with nothing to repair, copies the routed
database instead of writing the extracted one (which would have lost the
patches of every net; no round so far had nothing to repair).

t21 is the round of commit cf5e537 on t19's routed database, then the
final stage: the probe read ``axi_clk``'s 2 patches after loading, after
writing the kept wire back, and at the end; the full reroute went from
9,069 violations to 0 in 5 passes, the antenna round put 7 diodes and
routed to 0. Its rule report reads 0 exceptions with 3,198 patches on
stack landings.

.. image:: pictures/t21_hoheria_tcc_route.png

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.006072 ns (at least 0), core_rst_n to u_core_reset/stage1$_DFF_P_/D
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL hoheria_tcc (not signed off): 29 passed; failed: slack

==================================== ============== ==============
Figure                               t18 (default)  t21 (trunks)
==================================== ============== ==============
Rule report exceptions               936            0
Setup / hold, func (ns)              +0.065/+0.062  -0.006/+0.041
Clock slew (ps)                      84.2           84.6
core_clk port registers, slow (ns)   4.067          4.266
Power, workload, typical (mW)        93.92          93.91
==================================== ============== ==============

The one miss is the reset input's budget. Its input delay counts from
the clock's arrival at the latest port register, which in t21 is a
``u_rank`` register behind the compare clock gate at 4.480 ns, while the
synchronizer's first stage samples within the port's maximum delay of one
period: 3.3 ns of budget, 0.21 ns to the first stage, 0.34 ns setup. The
trunk routing put the ``core_clk`` port registers 0.2 ns later than in t18
(mean 4.266 against 4.067 ns). Not tried: balancing that gated branch, or
reading the budget from another register.

t20 and t21 ran with q18's partition (default flow): no top has yet run
on a trunk-routed partition, whose own run still fails (q17, q19).

What was not checked
====================

- t19 was not timed or signed off; it stopped in its ECO round. t20 and
  t21 are its ECO round again; the flat timing, level figures, scan flush
  and four-state checks did not run on them.
- q17 and q19 are the partition's flow only; no top ran on their views.
- The partition's DRC of q19 had not ended when this record was written.
