..
   ===========================================================================
   q03_quadrant_route.rst : partition floorplan rework, routing and sign-off
   ===========================================================================

===================================================
Run q03: tcc_quadrant routed, to GDS and signed off
===================================================

The partition with the floorplan of commit f1801dd, from placement to the
routed views, then the whole sign-off run. Commands ``make quadrant-check``
(5 min 49 s), ``make quadrant-views`` (20 min 52 s for the tree, both
routes, fill, GDS and three view sessions) with 8 threads, and
``signoff run signoff/tcc_quadrant.toml`` (38 min, 32 of it DRC).

Cause and fix
=============

Run q02 stopped at global route with an overflow of 3,423 beside the
memory column. Nets between channels crossed the memories, where Metal2
to Metal4 have no room, and the Metal5 keep-out closed half of the
Metal5 tracks. The floorplan now has a 35.52 um corridor west of the
column that holds no cells, 100 um channels that hold only each lane's
memory interface registers, scan links that never cross a memory, and the
Metal5 keep-out taken from the kit's minimum width and spacing (0.31 um,
0.34 um beside wide shapes).

Legalization after repair kept pushing one to four logic cells from the
crowded channel mouth into the free rows of a channel, and moving them
out again only moved others in. The interface cells are now placed on
legal sites by the flow's own packer and locked, and the cells that
legalization still pushes in are moved out once under temporary hard
blockages over the channels. Repair and hold buffers may stay in a
channel.

.. code-block:: text

   pack_channels: 162 interface cells locked in the channel of lane 0
   clear_channels: 5 logic cells moved out of the lane channels, 257 buffers kept in them
   pass channel of lane 0 holds its 159 interface cells and no other logic

Results
=======

The table below compares the figures with run q02. Timing at the flow's
stages is its own estimate with the flow constraints (scan enable free at
120 MHz), and sign-off's figures are in mode func.

============================== ================ =================
Item                           q02              q03
============================== ================ =================
Global route overflow          3,423            0
Metal5 resources               71,054           187,547
Detailed route violations      not reached      0 (after 4 passes)
Antenna violations             not reached      0
Setup after the tree, flow     +1.052           +0.06
Setup after global route, flow not reached      +0.009
Sign-off setup, func slow      not run          -0.283
Sign-off hold                  not run          +0.011
Cells (no fill)                22,733           23,122
Cell area (um2)                390,800          398,667
Die (um)                       957.12 x 1334.34 same
============================== ================ =================

The memory clocks lead their read registers by 0.45 to 0.52 ns after the
tree (lane 0: 1.696 ns against 2.220 ns).

Sign-off
========

.. code-block:: text

   FAIL  placement    3 of 4 items passed
   FAIL  slack        41 of 42 items passed
   FAIL  rtl          6 of 7 items passed
   FAIL  clocks       8 of 10 items passed
   PASS  drc, lvs, antenna, routing, grid, ir, power, electrical, gatesim, equiv
   slack: -0.28285 ns, u_cfg/access_lane[1]$_DFF_PN0_/Q to g_lane[3].u_lane/u_clock_gate/u_icg/GATE
   clocks: slew 235.34 ps (at most 150), g_lane[3].u_lane/coef_word[3]$_DFF_PN0_/CLK, typical corner

The placement item asked for the stale pending row to be removed, and the
rtl item found that the partition's design description called its reset
port synchronous, while the partition's registers take the already
synchronized reset on their asynchronous pins. Both descriptions were
corrected, and the run was repeated with ``--record``. It ended as below,
with the figures in runs/signoff.csv.

.. code-block:: text

   PASS  ir     drop/VSS 0.115 % (at most 2), drop/VDD 0.083 %
   PASS  clocks port_skew/func/slow_1p08V_125C/core_clk 0.25462 ns (at most 0.5), mean 2.099
   SIGNOFF OPEN tcc_quadrant (not signed off): 26 passed; open: slack, clocks

The setup miss is one path to lane 3's clock gate enable. The gate's clock
arrives ahead of the lane's registers, so its enable has less time, and
the flow's estimate after global route (+0.009 ns) hid it. The clock slew
miss is one channel register whose tree buffer stands outside the channel.
Both are listed as pending and need a routed ECO.

Rule report
===========

The project's rule report on the final database counts 1,134
exceptions. No shape lies on a reserved Metal5 or TopMetal1 track. The
clock trunk exceptions are Metal2 and Metal3 pieces (pin access and short
jogs) of the 292 trunk nets, which the router was free to use, and the
padding exceptions are antenna diodes that detailed route put flush
against padded cells.

.. code-block:: text

   Rule                       Exceptions
   clock_trunk_layers               1094
   padding                            40
   reserved_Metal5                     0
   reserved_TopMetal1                  0

Level figures
=============

``make level-figures`` reads the final database (the top has none, so the
target fails there). Utilization counts cells and memories against the
core, as the placement check does. The tree and repair after placement
took it from 53.5% to 57.1%, past the 52% +- 2 of the specification, so
the outline must be sized from the final cell area at freeze.

.. code-block:: text

   utilization %             57.077  (cells + macros) / core        52.00 +- 2.00  FAIL
   aspect                     1.394  outline height / width          1.40 +- 0.05  pass
   core_clk   flops        2789    1.895    2.353    2.099    0.458  (slow, min max mean skew)
   core_clk   flops        2789    0.836    1.096    0.931    0.259  (fast)
   IR drop worst %            0.115  share of this level            at most 2.00  pass

Scan flush
==========

The project's flush of the final netlist (Icarus, kit cell models with a
0.1 ns clock-to-output) found chains of 1,286 and 1,503 flip-flops, 2,789
in all, each whole and in order for six patterns.

Not checked
===========

The partition's timing inside the top (flat timing) needs a routed top.
The clock gate path was not repaired.

.. image:: pictures/q03_tcc_quadrant_route.png
