..
   ===========================================================================
   t05_top_strip.rst : top strip sized for its wiring
   ===========================================================================

========================================================
Run t05: hoheria_tcc strip sized for the ranking's wires
========================================================

Three trials of the top from its floorplan to global route, on the routed
views of partition run q03, each in a work tree of its own with 4 to 6
threads (``make top-route``). The commit that adds this record carries the
settings of trial t05c into the flow.

Cause
=====

In runs t03 and t04, global route never converged. The congestion reports
of run t04 put the first overflow in the strip between x = 1,250 and
2,250 um, where the middle group (window select, ranking and formatter,
116,533 um2 of cells) stood in the strip's north band: 68 um high and
2,855 um wide. Over the partitions no layer has horizontal capacity, so
every net that the strip cannot hold detours into them, and those detours
were the overflow that the later reports show.

.. code-block:: text

   t04 congestion-5.rpt, horizontal overflow in the strip by x (um)
   1000: 79   1250: 430   1500: 977   1750: 1250   2000: 770   2250: 190

Trials
======

Every group now stands over the strip's full height, the middle group at
the middle and each divider as near its partition's ``cell_`` pins as the
middle group allows (flow/hoheria_tcc/floorplan.tcl). The flow
constraints time the scan enable with no input delay, since it changes
only in shift mode (40 ns), so that repair no longer works on it.

========= ============ ============ ============= ========================================
Trial     Strip height Middle group Other groups  Global route
========= ============ ============ ============= ========================================
t05a      170.10 um    55%          55%           overflow over the whole middle group
t05b      211.68 um    35%          55%           1,668 overflowing cells after 25 rounds
t05c      241.92 um    30%          55%           converged after 8 extra rounds, 3 min 19 s
========= ============ ============ ============= ========================================

.. code-block:: text

   t05a congestion-15.rpt: strip horizontal 3,840, over partitions 27,721
        strip x: 1500: 970  1750: 1006  2000: 1221  2250: 861
   t05b congestion-25.rpt: strip horizontal 319, over partitions 1,192
   t05c final congestion report:
   Metal2   107893   44342   41.10%   0 / 0 / 0
   Metal3   194241   77815   40.06%   0 / 0 / 0
   Metal4   262036   31845   12.15%   0 / 0 / 0
   Metal5   329993  120738   36.59%   0 / 0 / 0
   Total    913475  274740   30.08%   0 / 0 / 0

Compacting the middle group (t05a) made the ranking's own wiring the
limit: the ranking compares every pair of twelve 26-bit sums, so its
region needs room for wires more than for cells. At 30% the middle group
is 1,606 um wide, and the strip is sized from the top's cell area at 35%
over the core width.

============================== ================== ==================
Item                           t04                t05c
============================== ================== ==================
Die (um)                       3935.52 x 1549.80  3935.52 x 1621.62
Strip height (um)              174                241.92
axi_clk against core_clk       +0.042 ns          +0.043 ns
Setup after the tree, flow     -0.83              +0.05
Hold after the tree, flow      +0.04              +0.04
Setup after global route, flow no end             +0.07
Global route overflow          no end             0
Detailed route violations      not reached        0 (first round)
============================== ================== ==================

.. image:: pictures/t05c_hoheria_tcc_cts.png
   :width: 100%

The picture shows t05c after the tree: the strip along the north edge with
its groups, and the four partitions.

Not checked
===========

The trials ran on the q03 partition, whose outline is replaced at freeze
(run q04), so their figures decide the strip's settings only. No trial
went to GDS or sign-off.
