..
   ===========================================================================
   integration.rst : placing Hoheria-TCC in the chip
   ===========================================================================

=============================
Hoheria-TCC Integration Notes
=============================

1 Block
=======

Hoheria-TCC is delivered as the hard block ``hoheria_tcc``. It contains
four placements of the hard partition ``tcc_quadrant`` and a strip of top
logic, and the chip places ``hoheria_tcc`` alone. The block takes the
digitizer words on its south edge, sends the trigger frame from its north
edge, and has its AXI4-Lite, clock, reset and scan ports on its west edge.
The east edge has no pins. What the ports carry is given in the
Hoheria-TCC Interface document.

Coordinates are in um from the lower-left corner of the die of the level
named. The LEF and GDS of ``hoheria_tcc`` have their origin at that corner
and describe the block in orientation R0, with the frame pins on the north
edge. Every figure in this document is given for R0.

1.1 Outline
-----------

The outlines of both levels are given below, as measured on the routed
databases of runs q24 (partition) and t28 (top), those of release 1.1.

================ ===== ============================== ================================== ===============
Level            Run   Die (um)                       Core (um)                          Die area (um2)
================ ===== ============================== ================================== ===============
hoheria_tcc      t28   (0, 0) to (4098.56, 1678.32)   (4.96, 3.78) to (4093.60, 1674.54) 6,878,695.22
tcc_quadrant     q24   (0, 0) to (1002.24, 1398.60)   (4.80, 3.78) to (997.44, 1394.82)  1,401,732.86
================ ===== ============================== ================================== ===============

1.2 Partitions
--------------

The four partitions stand in a row along the south edge, in quadrant order
from west to east, at a pitch of 1,023.36 um (78 TopMetal1 track periods
of 13.12 um) with channels of 21.12 um between them. The rows under them
hold the input port buffers, and the top logic fills a strip of 62 rows
(234.36 um) along the north edge. The instances of run t28 are listed in
the next table.

=============== ============ =========== ================ ======================================
Instance        Master       Orientation Origin (um)      Outline in hoheria_tcc (um)
=============== ============ =========== ================ ======================================
``u_quadrant0`` tcc_quadrant R0          (13.12, 37.80)   (13.12, 37.80) to (1015.36, 1436.40)
``u_quadrant1`` tcc_quadrant R0          (1036.48, 37.80) (1036.48, 37.80) to (2038.72, 1436.40)
``u_quadrant2`` tcc_quadrant R0          (2059.84, 37.80) (2059.84, 37.80) to (3062.08, 1436.40)
``u_quadrant3`` tcc_quadrant R0          (3083.20, 37.80) (3083.20, 37.80) to (4085.44, 1436.40)
=============== ============ =========== ================ ======================================

Instance ``u_quadrantN`` takes the south ports ``dig_qN_*`` and scan
chains 3 + 2N and 4 + 2N.

1.3 Placement grid
------------------

Every pin, supply strap and reserved track of the block lies on a routing
grid counted from the block's own origin, with the kit's pitches. The
grid is 0.42 um for Metal1, Metal3 and Metal5, 0.48 um with an offset of
0.16 um for Metal2 and Metal4, and 3.28 um with an offset of 1.64 um for
TopMetal1. The partitions stand on multiples of 13.12 um (section 1.2),
which leaves their columns 0.16 um east of the 0.48 um grid of the die
origin. The top's rows and its Metal1 to Metal5 tracks are shifted east
by the same 0.16 um, so the core starts at x = 4.96 um and every
partition pin lies on a top track.

The chip keeps the pins, straps and reserved tracks on its own grid of the
same pitches, with no offset on Metal2 and Metal4, when the origin of
``hoheria_tcc`` is placed at x = 6.56 um plus a multiple of 19.68 um (the
least common multiple of 0.48 um and 3.28 um) and on a multiple of 0.42 um
in y. The Metal2 pins then lie on multiples of 0.48 um of the chip's grid.

2 Pins and port budgets
=======================

2.1 Pins of hoheria_tcc
-----------------------

Each signal pin is 0.40 um wide and reaches 1.00 um into the die from its
edge. The pins are listed below by edge in the committed pin order, which
runs west to east on the north and south edges and south to north on the
west edge. Bits of a bus follow in index order from bit 0. Positions are
pin centres along the edge in run t28.

==== ============================================================ ====== ==================================
Edge Pins                                                         Layer  Centre along the edge (um)
==== ============================================================ ====== ==================================
S    ``dig_q0_valid``, ``dig_q0_marker``, ``dig_q0_data[0:87]``   Metal2 483.04, 488.80, 495.04 to 1007.68
S    ``dig_q1_valid``, ``dig_q1_marker``, ``dig_q1_data[0:87]``   Metal2 1506.40, 1512.16, 1518.40 to 2031.04
S    ``dig_q2_valid``, ``dig_q2_marker``, ``dig_q2_data[0:87]``   Metal2 2529.76, 2535.52, 2541.76 to 3054.40
S    ``dig_q3_valid``, ``dig_q3_marker``, ``dig_q3_data[0:87]``   Metal2 3553.12, 3558.88, 3565.12 to 4077.76
N    ``ser_valid``, ``ser_frame[0:127]``                          Metal2 1791.52, 1795.36 to 2307.04
W    ``scan_in[0:10]``                                            Metal3 1441.02 to 1457.40
W    ``scan_out[0:10]``                                           Metal3 1459.08 to 1475.04
W    ``scan_en``                                                  Metal3 1476.72
W    ``test_mode``                                                Metal3 1478.40
W    ``axi_rst_n``                                                Metal3 1480.08
W    ``core_rst_n``                                               Metal3 1481.76
W    ``axi_clk``                                                  Metal5 1483.44
W    ``core_clk``                                                 Metal5 1485.12
W    ``s_axi_bresp[0:1]``                                         Metal3 1486.38 to 1488.06
W    ``s_axi_bvalid``                                             Metal3 1489.74
W    ``s_axi_bready``                                             Metal3 1491.42
W    ``s_axi_rresp[0:1]``                                         Metal3 1493.10 to 1494.78
W    ``s_axi_rvalid``                                             Metal3 1496.46
W    ``s_axi_rready``                                             Metal3 1498.14
W    ``s_axi_rdata[0:31]``                                        Metal3 1499.40 to 1550.22
W    ``s_axi_arvalid``                                            Metal3 1551.48
W    ``s_axi_arready``                                            Metal3 1553.16
W    ``s_axi_araddr[0:16]``                                       Metal3 1554.84 to 1580.88
W    ``s_axi_wvalid``                                             Metal3 1582.56
W    ``s_axi_wready``                                             Metal3 1584.24
W    ``s_axi_wstrb[0:3]``                                         Metal3 1585.92 to 1590.54
W    ``s_axi_wdata[0:31]``                                        Metal3 1592.22 to 1642.62
W    ``s_axi_awvalid``                                            Metal3 1644.30
W    ``s_axi_awready``                                            Metal3 1645.98
W    ``s_axi_awaddr[0:16]``                                       Metal3 1647.66 to 1673.70
==== ============================================================ ====== ==================================

The two clock ports are on Metal5, where the clock trunk starts (section
9.1 of the specification), in run t28 as in this table. Run t15 had them
on Metal3, at the same positions. The supply pins are given in section 6.

2.2 Pins of tcc_quadrant
------------------------

The partition's pins concern only the top, and are summarized below for
completeness from run q09. Their shape is that of the top's pins.

==== ============================================================ ====== ==========================
Edge Pins, in order                                               Layer  Centre along the edge (um)
==== ============================================================ ====== ==========================
N    ``cfg_run`` to ``cfg_rdata[31]`` (every ``cfg_`` port)       Metal2 7.68 to 493.44
N    ``core_clk``                                                 Metal4 501.12
N    ``rst_sync_n``, ``cell_valid``, ``cell_marker``,             Metal2 511.68 to 992.16
     ``cell_sum_e[0:15]``, ``cell_sum_et[0:25]``
S    ``dig_valid``, ``dig_marker``, ``dig_data[0:87]``            Metal2 469.92 to 994.56
W    ``scan_en``, ``test_mode``, ``scan_in[0]``, ``scan_out[0]``, Metal3 16.38 to 143.64
     ``scan_in[1]``, ``scan_out[1]``
==== ============================================================ ====== ==========================

The clock pin stands at the middle of the north edge on Metal4, in run
q24 as in this table. Run q09 had it on Metal2 at the same position.

2.3 Port environment
--------------------

Both levels are timed in every mode with the port environment below.
Port delays count from the clock arrival at the level's registers (the
register nearest their mean arrival, section 3.2), so the chip's own
registers on the far side of a port are taken to be clocked at that
arrival.

============================= =================================================
Item                          Value
============================= =================================================
Driving cell, every input     ``sg13g2_buf_4``, pin X
Load, every output            20 fF
Setup uncertainty             250 ps, and 350 ps between core_clk and axi_clk
Hold uncertainty              50 ps, and 150 ps between core_clk and axi_clk
Derate                        0.95 early and 1.05 late, on cells and on nets
============================= =================================================

The 100 ps added between the two clocks is the skew that the chip may
leave between their pins (section 3.1).

2.4 Port budgets of hoheria_tcc
-------------------------------

The input and output delays of the top are given below as maximum and
minimum, in ns. In mode func ``scan_en`` and ``test_mode`` are held at 0,
and in mode shift ``test_mode`` and both resets are held at 1, so their
budgets do not apply there.

=========================================== ====== ======== ============ ============
Ports                                       Dir    Clock    func         shift
=========================================== ====== ======== ============ ============
``dig_*``                                   in     core_clk 3.3 / 0.0    16.0 / 0.0
``ser_frame``, ``ser_valid``                out    core_clk 4.2 / 0.0    16.0 / 0.0
``s_axi_*`` inputs                          in     axi_clk  7.5 / 0.0    16.0 / 0.0
``s_axi_*`` outputs                         out    axi_clk  7.5 / 0.0    16.0 / 0.0
``scan_in`` other than ``scan_in[2]``       in     core_clk 3.3 / 0.0    16.0 / 0.0
``scan_out`` other than ``scan_out[2]``     out    core_clk 4.2 / 0.0    16.0 / 0.0
``scan_in[2]``                              in     axi_clk  3.3 / 0.0    16.0 / 0.0
``scan_out[2]``                             out    axi_clk  4.2 / 0.0    16.0 / 0.0
``scan_en``                                 in     core_clk held at 0    16.0 / 0.0
``test_mode``                               in     core_clk held at 0    held at 1
``core_rst_n``                              in     core_clk 3.3 / 0.0    held at 1
``axi_rst_n``                               in     axi_clk  3.3 / 0.0    held at 1
=========================================== ====== ======== ============ ============

The path from each reset port to the first stage of its synchronizer is
also held within one period of its clock (8.333 ns for ``core_rst_n``,
16.666 ns for ``axi_rst_n``), counted like the other inputs: from the
port's budget after the clock's mean register arrival to the first
stage's own clock pin. It has no hold check, because the port may
change at any time and the synchronizer resolves it.

2.5 Port budgets of tcc_quadrant
--------------------------------

The partition is timed alone with the budgets below, on ``core_clk``
only, in ns. The top meets them with its own wires and buffers, so they
bind no pin of the chip.

===================================================== ====== ============ ============
Ports                                                 Dir    func         shift
===================================================== ====== ============ ============
``dig_*``                                             in     4.0 / 0.0    16.0 / 0.0
``cfg_*`` inputs                                      in     4.5 / 0.0    16.0 / 0.0
``rst_sync_n``                                        in     3.0 / 0.0    16.0 / 0.0
``scan_in``                                           in     4.5 / 0.0    16.0 / 0.0
``scan_en``                                           in     held at 0    16.0 / 0.0
``test_mode``                                         in     held at 0    held at 1
``cfg_ack``, ``cfg_rdata``, ``cfg_busy``, ``cell_*``  out    4.5 / 0.0    16.0 / 0.0
``scan_out``                                          out    4.5 / 0.0    16.0 / 0.0
===================================================== ====== ============ ============

3 Clocks
========

3.1 Periods and pin skew
------------------------

The two clocks and their periods in each mode are given below.

=========== ========== ======= ==================================================
Clock       func       shift   Source
=========== ========== ======= ==================================================
core_clk    8.333 ns   40 ns   chip clock generator, 120 MHz
axi_clk     16.666 ns  40 ns   core_clk divided by 2, rising edges aligned with
                               core_clk
=========== ========== ======= ==================================================

Transfers between the two clocks are single-cycle paths without
synchronizers. The chip must therefore bring both clocks to the block's
pins with at most 100 ps of skew in either direction (section 4.5 of the
interface document). The block's constraints carry exactly that skew in
both modes, as the 100 ps added to the uncertainty between the clocks.

3.2 Insertion delay
-------------------

The clock arrivals inside the block are given below at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C), as the level figures
of runs t40 and q36 (release 1.3) give them. Each entry is the mean over
the sinks, with the earliest and latest in parentheses, in ns.

=================================================== ===== ===== ====================== ======================
From the pin to                                     Run   Sinks Slow                   Fast
=================================================== ===== ===== ====================== ======================
hoheria_tcc ``core_clk``, top flip-flops            t40   3,406 3.931 (3.739, 4.144)   1.656 (1.599, 1.744)
hoheria_tcc ``core_clk``, partition clock pins      t40   4     1.857 (1.839, 1.877)   0.869 (0.858, 0.881)
hoheria_tcc ``axi_clk``, flip-flops                 t40   101   3.914 (3.904, 3.933)   1.653 (1.649, 1.660)
tcc_quadrant ``core_clk``, flip-flops               q36   2,851 1.782 (1.605, 2.003)   0.754 (0.679, 0.856)
tcc_quadrant ``core_clk``, memory clock pins        q36   4     1.324 (1.252, 1.357)   0.563 (0.551, 0.594)
=================================================== ===== ===== ====================== ======================

The partitions' clock pins are driven by a matched branch of their own
(specification, section 9.1) and lie within 38 ps of each other at the
slow corner and 23 ps at the fast corner (74 and 46 ps at release 1.2).
Release 1.1 had them 0.707 ns apart (2.029 to 2.736 ns, run t28), and its
top flip-flops at 4.489 ns. The flip-flop counts include the spare
flip-flops.

A partition register is reached from the top's ``core_clk`` pin through
the partition clock pin, so its arrival is the sum of the second and the
fourth rows.

The mean arrival at the registers behind the ports, as sign-off measured
it at every corner, is given below in ns. The typical corner is 1.20 V
and 25 C. Port skew is the largest distance of one port register from
that mean.

============================== ===== ========= ====== ====== ====== =================
Clock                          Run   Registers Slow   Typ    Fast   Port skew, slow
============================== ===== ========= ====== ====== ====== =================
hoheria_tcc ``core_clk``       t40   133       3.931  2.469  1.656  0.135
hoheria_tcc ``axi_clk``        t40   95        3.914  2.452  1.653  0.014
tcc_quadrant ``core_clk``      q36   2,851     1.782  1.125  0.754  0.220
============================== ===== ========= ====== ====== ====== =================

The Liberty views of section 9 count their setup, hold and clock-to-output
arcs from the clock pins, so these arrivals are part of the arcs. The
chip balances the registers that exchange data with the block against
them.

4 Resets
========

Each clock has its own active-low reset port. Assertion and release are
both taken through a two-stage synchronizer in the reset's own domain, so
the chip may drive a reset port without regard to the clocks. Both clocks
must run while a reset is held. The two resets are given below.

============== ======== ============================ =======================
Port           Domain   Minimum length               Takes effect after
============== ======== ============================ =======================
``core_rst_n`` core_clk 8 core_clk cycles            4 core_clk cycles
``axi_rst_n``  axi_clk  4 axi_clk cycles             2 axi_clk cycles
============== ======== ============================ =======================

The core reset takes two cycles longer than its synchronizer, because two
more core stages let the AXI slave see a core reset before it takes
effect. The minimum length covers these stages and leaves the core in
reset for at least two axi cycles.

Each reset alone has the effect given below. Section 4.4 of the interface
document states the outcome exactly.

==================== ==========================================================
Reset                Effect
==================== ==========================================================
``core_rst_n`` alone Clears RUN, STATUS, WINDOW, the gains and every pipeline
                     register, the partitions' own included. Crossings inside the
                     block are lost and the next frame has COUNT 0. An AXI
                     transfer that was accepted and not yet answered completes
                     with SLVERR. No new transfer is accepted until 4 core
                     cycles after the port rises.
``axi_rst_n`` alone  Clears the AXI slave. READY outputs are low until 2 axi
                     cycles after the port rises. A transfer already passed to
                     the core completes there without a response. Core
                     registers and traffic are unchanged.
Both                 The effects of both. The coefficient memories keep their
                     contents.
==================== ==========================================================

AWREADY, WREADY and ARREADY are low while either domain is in reset, and
no channel word is accepted while the core domain is in reset. In mode
shift both resets must be held at 1, because ``test_mode`` then passes
each reset port straight through its synchronizer.

5 Scan
======

Every flip-flop of the block is a scan flip-flop. They form eleven chains,
and no chain crosses a clock domain, so the chains need no lockup latch.
Only modes func and shift are timed, with the pins held as shown below.
In mode shift ``scan_en`` is timed with its budget of section 2.4, which
covers its change between shift and capture.

======= =========== ============= ============================= ===================
Mode    ``scan_en`` ``test_mode`` ``core_rst_n``, ``axi_rst_n`` Clocks
======= =========== ============= ============================= ===================
func    0           0             as in section 4               8.333 and 16.666 ns
shift   timed       1             1                             40 ns each (25 MHz)
======= =========== ============= ============================= ===================

With ``test_mode`` at 1 every clock gate is held open. In shift both
clocks run at 25 MHz with rising edges aligned, and the 100 ps limit of
section 3.1 still applies.

The chains of runs q36 and t40 are listed below, the spare flip-flops
(section 10) included. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``.

====== ===================== ======== ==========
Chain  Registers             Clock    Length
====== ===================== ======== ==========
0      top logic             core_clk 1,703
1      top logic             core_clk 1,703
2      top logic             axi_clk  101
3 + 2N quadrant N, chain 0   core_clk 1,523
4 + 2N quadrant N, chain 1   core_clk 1,328
====== ===================== ======== ==========

The eleven chains hold 14,911 flip-flops, and the longest sets the shift
length of one load at 1,703 cycles. The scan flush simulation shifted
through every chain of the final netlists of runs q36 and t40 and passed.

6 Supplies
==========

6.1 Supply pins
---------------

The block has one supply net ``VDD`` and one ground net ``VSS``. Their pins
are TopMetal1 straps, 4.00 um wide and running north to south. A VSS strap
and a VDD strap 13.12 um east of it form a pair, and the pairs repeat
every 78.72 um (six periods of the reserved TopMetal1 tracks). Each strap
stands midway between two reserved tracks (section 7). The straps of both
levels are given below, from runs t15 and q09, with N from 0 to 3 and n
from 0 to 12.

============ ===== ==== ============================== ====== ==================================
Level        Run   Net  Strap centre x (um)            Straps Pin shapes in y (um)
============ ===== ==== ============================== ====== ==================================
hoheria_tcc  t15   VSS  34.44 + 1023.36 N + 78.72 n    52     0 to 34.65 and 1439.55 to 1678.32
hoheria_tcc  t15   VDD  47.56 + 1023.36 N + 78.72 n    52     0 to 34.52 and 1439.68 to 1678.32
tcc_quadrant q09   VSS  21.32 + 78.72 n                13     0 to 1398.60
tcc_quadrant q09   VDD  34.44 + 78.72 n                13     0 to 1398.60
============ ===== ==== ============================== ====== ==================================

Each strap of the top continues a partition strap through the south
margin and the strip, so the two levels form one set of north-south
straps. Over a partition the strap is the partition's own pin, which
lies under the obstruction of the top's LEF. The channels between the
partitions carry no strap.

6.2 Connection from the chip
----------------------------

TopMetal2 carries no shape of the block, and the routed wire length on it
is zero at both levels (runs q09 and t15). The chip joins the straps with
its own TopMetal2 straps running east to west and TopVia2 vias onto the
pin shapes in the strip and in the south margin. Every strap of both nets
should be joined, because the drop below was computed with every pin
shape held at the ideal supply (208 shapes per net at the top, 39 in the
partition).

6.3 Static IR drop
------------------

The static drop of each level at the power of the workload's traffic
window (section 6.4) is given below, with the specification's share of
the 3% per rail for each level.

================================= ===== ================= ================= =====
Level                             Run   VDD               VSS               Limit
================================= ===== ================= ================= =====
tcc_quadrant                      q36   0.088% (1.05 mV)  0.076% (0.92 mV)  2.0%
hoheria_tcc, own grid             t40   0.087% (1.05 mV)  0.071% (0.85 mV)  1.0%
Both levels, worst of each added  t40   0.175%                              3.0%
================================= ===== ================= ================= =====

The chip's own drop from its supply to the TopMetal1 pins comes on top of
these figures and is not part of them.

6.4 Power
---------

Power is given below for the testbench's workload run (seed 1, 44,621
ns) at 120 MHz and 60 MHz, at the typical corner (1.20 V, 25 C) in mode
func, on its traffic window (36,638.118 to 44,394.058 ns, from the first
crossing's valid at the south ports to the last frame's valid at the
north ports, specification, section 9.4) and over the whole run, most of
which is reset and configuration.

============================== ===== =========== ========= ==============================================
Part                           Run   Window (mW) Whole run Window made up of (mW)
                                                 (mW)
============================== ===== =========== ========= ==============================================
One tcc_quadrant               q27   55.545      12.723    clock network 9.015, registers 21.573, logic
                                                           8.738, memories 16.219
Top logic of hoheria_tcc       t31   47.218      18.099    clock network 12.043, registers 24.678, logic
                                                           10.497
Whole block                    t31   269.397     68.99     four partitions 222.179, top logic 47.218
============================== ===== =========== ========= ==============================================

Release 1.3 (runs q36 and t40, sign-off's power check on the same
window) draws 56.198 mW in one partition (clock network 9.143, registers
21.831, logic 9.005, memories 16.220), 49.857 mW in the top logic (clock
network 13.761, registers 24.907, logic 11.189) and 274.651 mW in the
whole block; its whole-run figures were not computed.

The top counts each partition with its own run's power. Release 1.1 drew
325.158 mW on the window and 93.94 mW over the whole run (runs p01 and
t28). The whole-run figures of release 1.2 were computed by the power
check alone, from configurations without the window. Leakage is 0.006 mW
in a partition and in the top logic. The activity comes from a
simulation without cell delays, so glitch power is left out.

7 Reserved tracks
=================

The chip routes its bias and slow-control nets on tracks that the block
keeps free. One TopMetal1 track in four is free over the whole of
``hoheria_tcc``, partitions included, and one Metal5 track in four over
each partition. TopMetal2 is left to the chip in full. No shape of the
block, supply straps included, comes nearer to the centre line of a
reserved track than the keep-out below, so the chip can route a
minimum-width wire on each of them.

========= ================= ========== ===== ====== ====== ====================================== ===============================
Layer     Over              Direction  Pitch Period Offset Centre lines (um)                      Keep-out (um)
========= ================= ========== ===== ====== ====== ====================================== ===============================
TopMetal1 hoheria_tcc       vertical   3.28  13.12  1.64   x = 1.64 + 13.12 k, k = 0 to 312       2.46
Metal5    each tcc_quadrant horizontal 0.42  1.68   0.00   y = 1.68 k from the partition's        0.31, and 0.34 for shapes 0.39 um
                                                           origin, k = 0 to 832                   wide or more, 0.70 from 10 um
========= ================= ========== ===== ====== ====== ====================================== ===============================

Offsets and positions count from the origin of the level named. In the
coordinates of ``hoheria_tcc`` the Metal5 tracks over ``u_quadrantN`` lie
at y = 37.80 + 1.68 k, between x = 13.12 + 1023.36 N and x = 1015.36 +
1023.36 N. The partitions stand on multiples of 13.12 um, so the TopMetal1
pattern that each partition keeps from its own origin is the top's. The
Metal5 of the strip and of the south margin is the top's own routing
layer and has no reserved tracks.

The rule reports of runs q36 and t40 find no shape on a reserved Metal5
or TopMetal1 track at either level.

The hand-off LEF obstructs each layer that its level uses across the
outline, except a channel of the keep-out's width along every reserved
track: TopMetal1 over the whole of ``hoheria_tcc`` and Metal5 over each
partition. The chip's router therefore sees the reserved tracks as free
and every other place on those layers as taken. The partition's own LEF
keeps TopMetal1 closed, since the top must not route there. The channels
are cut with the minimum-width keep-out (0.31 um on Metal5), so a router
that spaces a wire from an obstruction by the obstruction's drawn width
may find the Metal5 channels about 0.03 um narrow; the routed layout
itself keeps wide shapes 0.34 um from each centre line.

8 Antennas at the ports
=======================

Every net inside the block passes the antenna check of sign-off at both
levels (runs q36 and t40). The top places an antenna diode
(``sg13g2_antennanp``) beside each partition input and beside each gate
that a partition output drives. It reads the partition's abstract with
the antenna areas of its pins, in the flow and in sign-off, so the antenna
repair on the top's global routes counts the partition's gates and
drivers together with these diodes, and adds diodes where a net is still
over.

The hand-off LEF of each level carries the areas that the chip's antenna
check needs for its wires to the pins. Every connected input has
ANTENNAGATEAREA, the total gate area that its net reaches inside the
level. Every output has ANTENNADIFFAREA, the diffusion area of its driver.
A diode on the net of either kind adds its diffusion area. An input that
the level leaves unconnected carries no area. ``make handoff`` takes the
values from the routed database and the library LEFs, so they belong to
the run recorded in the manifest.

The kit's antenna deck also counts a diode that only a higher metal joins
to the gate. ``make antenna-strict`` runs a stricter copy of it, which
counts a diode only where it joins the gate on the layers made so far,
on the top's merged GDS with the partitions, and fails above a ratio of
220. On the GDS of run t40 (release 1.3) it finds no marker.

9 Hand-off views
================

``make handoff`` builds both levels where needed, runs the rule report,
writes the views into ``build/handoff/<level>/`` for ``tcc_quadrant`` and
``hoheria_tcc``, and checks them. Every view is made by the run recorded
in the manifest (``build/handoff/manifest.txt``, which also holds the
commit and the SHA-256 of every source and view). The name of the run is
given as ``HANDOFF_RUN``. Sections 3.2, 5, 6.3, 9 and 10 give release
1.3's figures (runs q36 and t40, commit 20f8b22), and section 6.4 those
of releases 1.2 (runs q27 and t31, commit 7be28ea) and 1.3. The other figures of this
document come from runs q24 and t28 (release 1.1, commit 4dccca2) unless
a table names another run; the floorplan, pins and grid did not change
between the two releases.
The views of each level are listed below, where ``<corner>`` is slow, typ
or fast.

========================================= ===================================================
File                                      Content
========================================= ===================================================
``<level>.gds``                           Layout. The top's GDS holds the partition's layout
                                          at its four places.
``<level>.lef``                           Abstract with pins, obstructions and the antenna
                                          areas of section 8
``<level>_<corner>.lib``                  Timing model, without driving cells or loads. The
                                          top's is made with the partition's hand-off
                                          Liberty of the same corner.
``<level>.v``                             Netlist without fill cells
``<level>_pg.v``                          Netlist without fill cells, with supply ports
``<level>_<corner>.spef``                 Parasitics from the kit's extraction rules, with
                                          capacitance scaled by 1.12 (slow), 1.00 (typ) and
                                          0.88 (fast)
``<level>_<mode>_<corner>.sdc``           Stand-alone constraints of mode func or shift, with
                                          the corner's clock arrival added to the port
                                          delays, so that no pin inside the level is named
``<level>_pins.txt``                      Pin order read from the database, with the edge,
                                          place, layer and centre of every pin
``<level>_rule_report.txt``               Rule report of the database
========================================= ===================================================

The three corners are given below, named as in sign-off.

====== ======= ===========
Corner Supply  Temperature
====== ======= ===========
slow   1.08 V  125 C
typ    1.20 V  25 C
fast   1.32 V  -40 C
====== ======= ===========

The check (``make handoff-check``) times each level at each corner from
its database and hand-off SPEF, and holds the Liberty views to that
timing. It also holds the views to each other and to the committed pin
order, and the partition's layout in the top's GDS to the places of the
top's database. It fails when any of these differ.

Runs q36 and t40 (release 1.3) end SIGNOFF PASS at both levels, with
the power goal met (274.651 mW against 292.64 mW). The project's own
checks also pass on them: the rule reports list no exception at either
level, every clock trunk is routed on Metal4 and Metal5 only, the top's
register skew is 0.406 ns at the slow corner (bound 0.5 ns), every clock
tree net switches within 0.3 ns (0.192 ns at worst in the partition,
0.178 ns at the top), and the balance of ``axi_clk`` against
``core_clk`` at the registers that cross is within its 100 ps at both
corners (-0.019 ns slow, -0.003 ns fast). Hold at the fast corner is
+0.061 ns at sign-off and +0.062 ns in flat timing across the
partitions' edge, and flat setup is +0.519 ns at the slow corner. Runs
q37 and t41 built the same layout again, with the same hand-off GDS.

The top's DRC with the kit's extra rules ended clean on t41's GDS after
196 minutes, the partitions inside it judged by the partition's own
sign-off, which runs every extra rule clean. A chip team that runs it on
the whole top should plan for a run of more than three hours.

10 Spare cells
==============

Both levels carry groups of spare gates and flip-flops for fixes in the
metal and via layers alone (specification, section 9.5). Each group holds
two NAND2, two NOR2, two inverters, an XOR2, an XNOR2, a 2:1 multiplexer,
an AOI21, an OAI21, an ``sg13g2_buf_4`` and its tie cells, and, except in
the top's south port rows, two scan flip-flops with asynchronous reset on
``core_clk``. The top's groups near the AXI slave hold two more on
``axi_clk``. The groups are placed as listed below.

============== ====== ================================================ =====================
Level          Groups Where                                            Flip-flops
============== ====== ================================================ =====================
tcc_quadrant   21     east of the memories, 3 columns by 7 rows        2 on ``core_clk``
tcc_quadrant   10     two in each band west of the memories            2 on ``core_clk``
hoheria_tcc    29     along the middle of the north strip              2 on ``core_clk``, 2
                                                                       more on ``axi_clk`` in
                                                                       the west groups
hoheria_tcc    13     along the south port rows                        none
============== ====== ================================================ =====================

In runs q36 and t40 the spares take 2.18% of the partition's cell area
(558 cells) and 2.28% of the top's (721 cells), and every placed cell lies
within 188.01 um (partition) and 185.85 um (top) of a complete group.
The top's groups n00 to n02 hold the ``axi_clk`` spares.

Every spare is named ``spare_<level>_<group>_<kind>_<index>``, with level
``quadrant`` or ``top``, so that a fix script finds the nearest spare of
a kind by name and place. A spare gate has its inputs on the tie net of
its group and its output open. A spare flip-flop has D tied low, its clock
on a leaf of its own clock's tree, its scan enable on ``scan_en``, its
reset on the reset of its clock's registers, and its scan input and
output in a chain of its own clock.

A fix that takes a spare gate cuts the gate's inputs from the tie net and
wires them and its output to the nets of the fix, in the metal and via
layers. A fix that takes a spare flip-flop wires a new D and a load of Q.
Q then also stays in the scan chain, so full scan is kept, and the clock,
scan enable and reset need no new wire. The cells stand locked where they
were placed, so the base layers of the release are kept. Such a fix is
judged against the release's routed database by sign-off's ``[frozen]``
check with ``base_layers``.

Release 1.3 leaves the margins below for such a fix (runs q36 and t40,
sign-off and flat timing, ``make fanout-room``). Reset and scan enable
nets are counted against the kit's fanout limit of 8 on every input; a
taken spare flip-flop keeps its own reset and scan enable, so only a new
load on those trees needs a net below the limit.

=================================== ===================== =====================
Margin                              tcc_quadrant          hoheria_tcc
=================================== ===================== =====================
Setup, slow, sign-off / flat (ns)   +1.301                +0.519 / +0.519
Hold, fast, sign-off / flat (ns)    +0.046                +0.061 / +0.062
Spares, largest distance (um)       188.01                185.85
Reset tree nets at the limit        237 of 480            330 of 614, 10 of 18
                                                          (``axi_clk``)
Scan enable tree nets at the limit  229 of 556            345 of 638
=================================== ===================== =====================

The top's flow checks its own routed result as sign-off will time it
before it writes the routed database (flow/hoheria_tcc/eco_check.tcl):
the database is extracted again, and each corner and mode is timed in a
session of its own with the partition's view of that corner. Hold misses
at register data pins are mended with a delay cell each, and a miss that
sign-off would fail and no mend can take stops the flow by name. A
metal-only fix at the top can be judged by the same sessions on its
patched database before it goes to sign-off.
