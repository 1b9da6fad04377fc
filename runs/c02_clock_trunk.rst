..
   ===========================================================================
   c02_clock_trunk.rst : clock trunk pieces off the trunk layers, by cause
   ===========================================================================

================================================================
Runs c02, q10, q11, q12, q13, q14, t16: clock trunks on Metal4/5
================================================================

The rule report of runs q09 and t15 found 605 and 1,023 pieces of clock
trunk nets on Metal2 and Metal3. This record sorts them by cause, and
follows the trunk routing that removes them through the partition's
detailed route (runs q10 and q11) and the top's (run t16). None of these
runs went through sign-off.

.. image:: pictures/q11_tcc_quadrant_route.png

Classes in runs q09 and t15 (c02)
=================================

scripts/trunk_classes.tcl reads the trunk nets as the rule report does and
sorts each of their shapes on Metal1 to Metal3 by its length and by what
it touches. On the final databases of q09 and t15:

========================================== ============ ============
Class                                      q09          t15
========================================== ============ ============
At a clock port (Metal2 / Metal3 port)     1            2
At a memory or partition clock pin         4            13
Stub wire at a via, at most 0.75 um        78           112
Jog beside a pin's via stack, up to 3 um   178          328
Short jog between vias, up to 3 um         47           116
Lateral route, over 3 um                   297          452
Total                                      605          1,023
========================================== ============ ============

.. code-block:: text

   q09   104  Metal2 lateral route, over 3 um
           e.g. delaynet_16_core_clk 4.82 um at (541.82 590.42)
   q09   193  Metal3 lateral route, over 3 um
           e.g. clknet_0_core_clk_regs 6.92 um at (482.30 700.88)
   t15   310  Metal3 lateral route, over 3 um
           e.g. delaynet_80_core_clk 14.60 um at (2301.50 1539.20)

Global route holds clock nets to Metal4 and Metal5, but its guides cover
Metal1 to Metal3 over the whole 7.2 um gcell of every pin, and detailed
route processes guides by gcell. Within a pin's gcell it runs the trunk
sideways on Metal2 or Metal3 wherever that is cheaper than a stack,
mostly where a Metal4 supply strap, a memory or another stack stands over
the pin. Narrower guides cannot help, and the router has no layer limit
for a net.

Trunk routing
=============

flow/lib/trunk.tcl does three things, the first in the flow by default and
the others with ``TRUNK_ROUTE=1``:

- Before global route, every cell with a pin on a trunk net moves along
  its row, or to the next row, until Metal2 to Metal4 above its trunk
  pins is clear of supply wires, supply vias and macros (0.5 um apart),
  the trunk cells are held while the others are legalized round them.
  The partition moved 125 of 840 trunk cells (q10, q11), the top 153 of
  1,108 (t16).
- After global route, a step of its own (flow/lib/trunk_step.tcl) routes
  the trunk nets alone, with every other net held as special and its
  guides put aside, and the signal layers set to Metal4-Metal5, so every
  pin joins the trunk by a plain stack: Via1, Via2, Via3 straight up, with
  the router's minimum-area patches on the landings. The routed trunks are
  then written back as special wires, their own wire kept in a property,
  so that the stage's detailed route treats them as fixed.
- After detailed route they are released and written again as plain
  wires from the property.

The partition's clock pin moved from Metal2 to Metal4 and the top's clock
ports from Metal3 to Metal5, and a memory whose clock net would also feed
tree cells gets a buffer of its own (lane 0's coefficient memory in q11,
at 1.613 ns), since no stack fits on its Metal2 pin at the memory's edge.

Results
=======

q10 is the partition's route stage, repeated from q09's tree (flow of
commit 5b063e1 with the trunk files) on 8 threads, while the steps below
were worked out. q11 is the partition's whole flow from synthesis with
the floorplan, tree and route changes, on 4 threads beside other runs.
t16 is the top's route stage from t15's tree on 6 threads, with the
partition's views of q09 (clock pin still on Metal2), first with supply
wires alone as keep-outs (no cell moved: the strip has no Metal4 straps)
and then with supply vias too (153 moved).

.. code-block:: text

   q11 trunk step:  trunk: 294 trunk nets routed on Metal4 and Metal5, 3 markers
   q11 detailed route: [INFO DRT-0199]   Number of violations = 0.
   q11 rule report of 5_2_route.odb:
   clock_trunk_layers                  0
   padding                             0
   reserved_Metal5                     0
   reserved_TopMetal1                  0
   total                               0
   clock trunks: 294 trunk nets from core_clk on Metal4 and Metal5, 2278 patches on stack landings
   t16 trunk step:  trunk: 528 trunk nets routed on Metal4 and Metal5, 16 markers
   t16 detailed route, iteration 7: [INFO DRT-0199]   Number of violations = 0.

==================================== ============ ============ ============
Figure                               q09          q11 (route)  t16 (route)
==================================== ============ ============ ============
Trunk pieces on Metal2/Metal3        605          0            not read
Padding exceptions                   29           0            not read
Detailed route violations            0            0            0
Detailed route, 8 threads            18 min       7 min (q10)  n/a
Antenna nets left after route        repaired     9            not read
==================================== ============ ============ ============

t16's 16 markers are the four partition clock pins, still on Metal2 in
q09's views: a stack from Metal4 down to them would stand in the
partition's obstruction. They go with q11's Metal4 pin.

The padding exceptions of q09 were diodes that the repair after detailed
route placed in a session without the padding. Global route now repairs
antennas with a 30% margin in both levels (flow/lib/antenna.tcl) and
legalizes its diodes with the padding, which q11 shows. The detailed
route stage now sources the level's setup, which sets the padding, before
its own repair in the default flow; whether that repair honours it has
not been seen in a run yet.

What failed
===========

Held trunks and the antenna repair after detailed route did not come
together, and that is why ``TRUNK_ROUTE`` stays off by default:

- Detailed route computing access points with any special signal net in
  the design crashed writing them back (Signal 11 in
  odb::dbITerm::setAccessPoint). With ``-no_pin_access`` it keeps global
  route's access points and ended clean.
- A second detailed route in the stage's session, after repair_antennas
  placed 15 diodes, converged to 0 violations and crashed the same way.
- In a session of its own (flow/lib/antenna_step.tcl), with the trunks
  plain nets and their guides rebuilt from their wires, detailed route
  stopped on DRT-0218 for ten trunk nets. Without the guides, and with
  access points computed again, it stalled at 70 markers. Held again with
  ``-no_pin_access``, it stopped on the new diodes, which have no access
  points (an assertion in GuideProcessor::coverPins).
- Computing access points again in the trunk step left the stage's
  detailed route stalled at 36 markers (partition) and 67 (top).

So with ``TRUNK_ROUTE=1`` the partition keeps 9 nets over the antenna
ratio after detailed route, where the default flow repairs them. They are
plain signal nets (``coef_word[112]``, ``coef_word[9]``, a clock gate's
``test_enable`` and six repair nets), not trunks. Raising the margin of
the repair on the global routes from 30% to 60% put the same 117 diodes
and left the same 9 nets. Not
checked: timing, extraction and sign-off of any trunk-routed database,
and the top's ECO round with held trunks.

Default flow (q12)
==================

q12 is the partition's default flow of commit 1a0ebaa (``TRUNK_ROUTE``
off) from q11's clock tree, through global route, detailed route with
its antenna repair, fill and the final stage, on 6 threads: global route
put 117 diodes, detailed route ended with 0 violations, and its repair
put 13 more, after which no net was over the ratio.

.. code-block:: text

   clock_trunk_layers                576
   padding                             1
   total                             577
   padding: ANTENNA_120 is 0.000 um left of g_lane\[0\].u_lane/c0_delay\[9\]$_DFF_PN0_

Placing the trunk cells clear of the supply shapes alone took the trunk
pieces only from 605 to 576, so the router's choice, not the placement,
is the main cause, as above. The repair after detailed route still
places a diode against a padded cell although the stage's session now
sets the padding (1 of 13).

q13 repeats q12's route and final stages with the flow's own repair after
detailed route (flow/lib/route_antennas.tcl), which legalizes the new
diodes with the padding before routing again. It put the same 13 diodes,
legalization moved one cell by 0.5 um, and detailed route ended clean:

.. code-block:: text

   antenna: 1 repair rounds after detailed route
   clock_trunk_layers                576
   padding                             0
   total                             576

The partition's sign-off of q12's database (every check but drc, which
had not ended at the record) passed slack, clocks, routing, antenna, IR
drop and LVS, and failed one electrical item: a buffer of the repair
before global route drives a net that the 117 diodes of the repair on the
global routes load to 335.5 fF at the slow corner, against 300 fF.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 86 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place4590/X 335.5 fF (at most 300)
   PASS  slack        42 of 42 items passed, 87 s
   PASS  lvs          10 of 10 items passed, 519 s

q14 tried the partition without the repair on the global routes, from
q12's tree: detailed route ended clean, its repair found 70 nets over and
put 136 diodes, and the second detailed route stalled in its third
iteration at 73 markers (no progress and a load of 2 for ten minutes), as
the top's did in run t11. It was stopped, and the repair on the global
routes stays.

Checks
======

The rule report now reads the router's minimum-area patches too, which
the path iterator it used leaves out, and lets a patch pass as part of a
stack when it covers one of the stack's vias on its layer and is at most
0.75 um long. On q09's final database the count stays 605, with 1,774
patches passed. A copy of that database with a 5 um Metal3 wire added to
``core_clk`` (scripts/trunk_negative.tcl, in ``make rule-report-negative``)
is refused:

.. code-block:: text

   clock_trunk_layers: core_clk has a Metal3 wire at (529.820 993.620) (535.020 993.820)
   clock_trunk_layers                606

The level figures now judge the balance of the registers that cross
between the two clocks at each corner. On t15's final database:

.. code-block:: text

   axi_clk crossing           1.711  mean of 49 registers, ns
   core_clk crossing          1.854  mean of 122 registers, ns
   axi_clk - core_clk         0.144  |-0.144| ns at crossing registers at most 0.10  FAIL
   axi_clk - core_clk         0.039  |+0.039| ns at crossing registers at most 0.10  pass

The first three lines are the fast corner, the last the slow one.
