..
   ===========================================================================
   specification.rst : Hoheria-TCC design specification
   ===========================================================================

================================
Hoheria-TCC Design Specification
================================

1 Design
========

Hoheria-TCC is the trigger cell concentrator of a 48-channel calorimeter
readout ASIC on IHP SG13G2. It calibrates the energy of each channel,
corrects its time of arrival for time walk, forms 2x2 trigger cells,
computes each cell's energy-weighted time, and sends the four most
energetic cells of each 40 MHz bunch crossing that fall inside a
programmable time window as one 128-bit frame. What is seen at the ports
and registers is given in the Hoheria-TCC Interface document. This
document gives the structure behind it.

The block has two levels. The partition ``tcc_quadrant`` holds the lanes
of one quadrant and is hardened once and placed four times. The top level
``hoheria_tcc`` holds the four partitions and the top logic.

The size parameter ``LANES`` (lanes per quadrant, 3 to 5, set to 4) lies
in the package ``tcc_pkg``. Every width, count and address field that
depends on it is derived there, so that each allowed value builds. The
partition takes the parameter from the package and is instantiated
without a parameter override.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The two clocks are listed in the table below.

=========== ========= ========= =============================================
Clock       Frequency Period    Source
=========== ========= ========= =============================================
core_clk    120 MHz   8.333 ns  chip clock generator
axi_clk     60 MHz    16.666 ns core clock divided by 2, rising edges aligned
=========== ========= ========= =============================================

The clocks are related, so every transfer between them is a timed
single-cycle path of ``core_clk`` and needs no synchronizer. The block's
timing adds 100 ps to the setup and hold uncertainty between the two
clocks for the skew that integration may leave between their pins
(section 4.5 of the interface document). No multicycle or false path is
used inside a clock or between the two clocks.

2.2 Modes
---------

Two modes are timed.

======= ================= ========================== =======================
Mode    core_clk, axi_clk scan_en, test_mode          Purpose
======= ================= ========================== =======================
func    8.333, 16.666 ns  0, 0                       operation
shift   40 ns each        timed, 1                   scan shift
======= ================= ========================== =======================

In mode shift every clock gate is forced open and every reset
synchronizer passes its reset port straight through, because
``test_mode`` is 1. ``scan_en`` is timed there with its shift budget, so
its change between shift and capture is covered. The tester holds both
resets inactive during shift.

2.3 Resets
----------

Each clock has its own active-low reset port. A reset is synchronized in
its own domain for assertion and release by a two-stage synchronizer
(``tcc_reset_sync``) whose flip-flops have no reset of their own. The
synchronized reset reaches the asynchronous clear of every register in
its domain through buffers only, the partitions' registers included.
Every register of a domain is therefore cleared on the same edge and
released on the same edge, and no register that launches into the other
domain or into a memory changes between clock edges. This removes two
failures that an asynchronously asserted reset has. A cross-domain
request could be captured with its valid bit still set while some address
bits were already cleared, and a memory's address or enable could change
at the memory's clock edge during a write.

Release and assertion are timed as recovery and removal against the
domain's clock. The partition input ``rst_sync_n`` carries the core
domain's synchronized reset.

The AXI slave decides its READY outputs one axi cycle ahead, so it must
know of a core reset two core cycles before the reset takes effect. The
core reset therefore passes two plain registers after its synchronizer.
The slave reads the synchronizer output and the delayed reset, both as
timed paths, and raises READY only while both are inactive.

The minimum reset length is 8 core cycles (4 axi cycles). It covers the
two synchronizer stages and two delay stages of the core domain, and
leaves the core in reset for at least two axi cycles, so the AXI slave
sees it at an axi edge. The effect of
each reset alone is given in section 4.4 of the interface document.

3 Data path
===========

3.1 Lane
--------

Each lane handles one channel word per cycle. Its arithmetic is given in
section 2.2 of the interface document. The energy multiply and the
coefficient fetch run in parallel, because the memory address depends
only on the raw energy and the slot.

Horner's rule takes two multiply-adds. The shift of 12 after each
multiply keeps the coefficient ranges small. With x below 4,096 and c2
between -512 and 511, (x x c2) >>> 12 lies between -512 and 511, so h1
needs 12 bits. With h1 between -1,536 and 1,534, (x x h1) >>> 12 needs 12
bits and walk needs 13. The corrected time T - walk lies between -2,557
and 3,583 before the clamp. Ec is at most (4,095 x 4,095) >> 10 = 16,376
and Ec x t at most 16,752,648, which fits 24 bits.

3.2 Cell sums and division
--------------------------

The lanes of one quadrant in one cycle form one cell. The cell sums grow
by ceil(log2 ``LANES``) bits, to 16 and 26 bits at 3 or 4 lanes and to
17 and 27 bits at 5 lanes. Because t is at most 1,023, sum_et is at most
1,023 x sum_e, so the quotient fits 10 bits and a restoring divider needs
exactly 10 steps. The frame's SUM_E field saturates at 65,535, which only
5 lanes can exceed (5 x 16,376 = 81,880). Ranking uses the full width.

4 Pipeline and latency
======================

4.1 Stages
----------

The table below gives every register stage in order. Edge numbers count
from the edge that samples slot 0 into the south input register.

=============================== ========= ======== ===================
Stage                           Level     Stages   Edges of slot 0
=============================== ========= ======== ===================
Input register                  partition 1        0
Address and gain select         partition 1        1
Memory access, gain products    partition 1        2
Coefficient read, Ec            partition 1        3
Horner multiply-add 1           partition 2        4 to 5
Horner multiply-add 2           partition 2        6 to 7
Walk subtract and clamp         partition 1        8
Energy x time                   partition 2        9 to 10
Cell sum and output register    partition 2        11 to 12
Capture and repeater            top       2        13 to 14
Divider                         top       11       15 to 25
Window select                   top       1        26
Ranking                         top       3        27 to 29
Formatter and output register   top       1        30
=============================== ========= ======== ===================

The gain multiply is split over edges 2 and 3 as two partial products
and their sum, beside the memory access, because a whole 12 by 12
multiply after the gain select did not fit one cycle at the slow corner.
The gain is still sampled at edge 1. The cell sum registers the sums of
the even and odd lanes at edge 11 and adds them in front of the output
register.

There are 31 register stages. Slot 2 enters 2 edges after slot 0, and
ranking needs all three slots, so slot 2's cells leave the window stage at
edge 28, ranking ends at edge 31, and the frame is loaded at edge 32. The
latency is therefore the fixed constant 32 against the limit of 36. The
four spare cycles may be spent on long paths before RTL freeze and are
then fixed.

4.2 Framing
-----------

A partition counts slots from its own marker and tags each cell as valid
and as slot 0. While its copy of RUN is 0, a marked word in slot 1 or 2
of a crossing that started with RUN at 1 is counted as that slot's word. The top's capture stage compares each quadrant's slot 0
tag with quadrant 0's, sets the sticky marker error bits, and carries a
differ flag with each cell through the divider. The window stage counts
the three slots of each crossing from quadrant 0's tag, copies the window
limits at slot 0, and collects each quadrant's differ flags over the
crossing. Ranking removes the cells of a quadrant that differed, and the
frame is formed when the third slot has passed without a new marker.

5 Configuration
===============

5.1 Access path
---------------

The AXI slave (``axi_clk``) accepts one transfer at a time and passes it
to the register file (``core_clk``) by a four-phase handshake. The request
level, write flag, address, data and strobes are launched by registers of
the slave and held until the register file's acknowledge rises. The slave
raises a new request only when the acknowledge is low, and only for a
transfer whose VALID inputs are still high at the edge after READY rose,
because a master that is being reset drops VALID before the slave's own
reset takes effect. While the core
domain is in reset the slave answers a pending request with SLVERR and
drops it.

The register file executes the access. Control, status, window and
information registers are answered at once. Gains and coefficients go to
the addressed partition over its configuration port (section 5.2) and are
answered when the partition acknowledges.

A COEF access is checked against the register file's own RUN bit and the
BUSY flags of all four partitions, as registered by the top. The check is
safe although BUSY arrives some cycles late. A partition's BUSY includes
its copy of RUN, so after RUN falls BUSY stays 1 until the partition has
seen RUN at 0 and drained. After RUN rises, the register file's own RUN
bit rejects the access at once.

5.2 Partition configuration port
--------------------------------

The register file drives each partition's ``cfg_`` inputs from registers.
A request is one cycle with ``cfg_req`` at 1. The partition registers all
``cfg_`` inputs, and drives ``cfg_ack`` high for exactly one cycle, from
its own output register, loaded on the fifth core edge after the edge
that sampled ``cfg_req``. ``cfg_rdata`` is valid with ``cfg_ack`` and 0
otherwise. The partition accepts a new request in any cycle after it has
sent the acknowledge of the previous one. The ports are listed below.

================= === ========== ==============================================
Port              Dir Width      Description
================= === ========== ==============================================
``cfg_run``       in  1          RUN, held
``cfg_req``       in  1          Request, one cycle
``cfg_we``        in  1          Write
``cfg_sel_coef``  in  1          1: coefficient word, 0: gain
``cfg_lane``      in  3          Lane of a coefficient word
``cfg_addr``      in  9          Coefficient word address, or channel of a gain
``cfg_wdata``     in  32         Write data
``cfg_wstrb``     in  4          Write byte strobes
``cfg_ack``       out 1          Acknowledge, one cycle
``cfg_rdata``     out 32         Read data
``cfg_busy``      out 1          Crossing in progress, word in the pipeline, or
                                 RUN seen at 1
``cell_valid``    out 1          Cell holds valid words
``cell_marker``   out 1          Cell is slot 0 of a crossing
``cell_sum_e``    out 14 + cl    Cell sum_e (cl = ceil(log2 ``LANES``))
``cell_sum_et``   out 24 + cl    Cell sum_et
================= === ========== ==============================================

The partition also has ``core_clk``, ``rst_sync_n``, the south inputs
``dig_data``, ``dig_valid`` and ``dig_marker``, and the scan ports
``scan_en``, ``test_mode``, ``scan_in[1:0]`` and ``scan_out[1:0]``.

A coefficient access reaches the memory of lane ``cfg_lane`` through the
lane's memory input registers. The 32 read registers at the memory's
output, which the lane also uses, return the word to the port.

5.3 Memory ownership
--------------------

Each lane's memory has one port. While RUN is 1 or a word is in the lane,
the lane reads the memory in every cycle with a valid word. The register
file starts a coefficient access only with RUN at 0 and every partition
idle, so the two users never meet on the port. A gain write and a lane's
gain read can meet on one register. The lane then uses the old or the
new gain, as stated in section 4.3 of the interface document.

6 Units
=======

Each unit below is one module in one file. Memories, clock gates and
synchronizers stand only behind their wrappers.

========================= ========= =================================================
Module                    Level     Function
========================= ========= =================================================
``tcc_pkg``               both      ``LANES`` and the widths derived from it
``tcc_lane``              partition gain multiply, coefficient fetch, Horner walk, time
                                    correction, energy x time
``tcc_coef_ram``          partition wrapper of ``RM_IHPSG13_1P_512x32_c2_bm_bist``, BIST
                                    inputs tied off, ``A_DLY`` tied to 1
``tcc_gain_regs``         partition 3 x ``LANES`` gain registers
``tcc_cell_accum``        partition cell sums and output register
``tcc_quadrant_cfg``      partition configuration port, memory access, read return
``tcc_quadrant``          partition the partition
``tcc_axil_slave``        top       AXI4-Lite protocol and responses (``axi_clk``)
``tcc_regfile``           top       control, status, window, configuration master
``tcc_divider``           top, x4   pipelined divider, one result per cycle
``tcc_window``            top       slot count, window limits, pass flags
``tcc_rank``              top       top four of twelve cells per crossing
``tcc_formatter``         top       frame packing and output register
``tcc_clock_gate``        both      wrapper of ``sg13g2_slgcp_1``, test enable from
                                    ``scan_en`` or ``test_mode``
``tcc_reset_sync``        top       two-stage reset synchronizer with test bypass
``hoheria_tcc``           top       the block
========================= ========= =================================================

Clock gates cover the gain and window register banks (write enable), each
lane's pipeline, and the divider and ranking stages (valid). A lane's gate
is open while its copy of RUN is 1, while any valid word remains in the
lane, or while a coefficient access is pending. Each memory's clock and
its 32 read registers are taken ahead of the lane's gate, so
configuration reads and writes work while RUN is 0.

7 Partition port budgets
========================

The partition is timed alone with the budgets below, which leave the top
enough of each 8.333 ns cycle for its port buffers and its wires across
the strip. Delays count from the mean clock arrival at the registers.

=================================== ========== ====== ==========================================
Ports                               Kind       Delay  Reason
=================================== ========== ====== ==========================================
``dig_*``                           input      4.0 ns 3.3 ns outside the block, 0.7 ns for the
                                                      port buffer and the south margin
``cfg_*`` inputs                    input      4.5 ns top register in the strip and up to 3 mm of
                                                      buffered wire
``rst_sync_n``                      input      3.0 ns reset buffers from the west end of the strip
``cfg_ack``, ``cfg_rdata``,         output     4.5 ns wire to the top's capture registers
``cfg_busy``, ``cell_*``
``scan_*``, ``test_mode``           both       16 ns  mode shift, as at the top
=================================== ========== ====== ==========================================

8 Floorplan
===========

8.1 Partition
-------------

The partition outline is a rectangle whose height is 1.4 times its width,
sized so that cell area plus memory area is 52% of the core. The four
memories (416.64 um wide, 191.34 um high, pins on one long edge, Metal1 to
Metal4 blocked) stand in one column along the west edge, unrotated, each
with its pin edge facing a channel of at least 40 um. The lanes lie in
four horizontal bands east of the column, each beside its own memory. The
input registers sit along the south edge under the ``dig_`` pins, and the
cell sum, configuration port and output registers along the north edge
under the ``cell_`` and ``cfg_`` pins. The 32 coefficient read registers
sit in the channel at the memory's output pins, because the memory's
clock-to-output is 6.4 ns at the slow corner. Each memory's clock is
planned about 0.5 ns ahead of its lane's registers.

The pin edges are: ``dig_`` south; ``cell_``, ``cfg_``, ``core_clk`` and
``rst_sync_n`` north; ``scan_`` and ``test_mode`` west. The pin order is
committed with the flow.

8.2 Top
-------

The four partitions stand in a row along the south edge in quadrant order
from west to east, with channels of at most 30 um between them and a
south margin of rows for the input port buffers. The partition pitch is a
multiple of four TopMetal1 track pitches, so every partition meets the
same pattern of reserved TopMetal1 tracks. That period (13.12 um) is not a
multiple of the 0.48 um site width, so the partitions' columns stand
0.16 um east of the column grid of the die origin. The top's rows and its
Metal1 to Metal5 tracks are shifted east by the same 0.16 um, which puts
every partition pin on a top track, and TopMetal1 keeps the period of its
reserved tracks. The floorplan stage stops on a port or partition pin
that is off its layer's tracks, because the ECO round's detailed route
refuses stored wires at such a pin. The top logic lies in a strip
along the north edge: the AXI slave, register file and reset
synchronizers at the west end, each divider above its partition's
``cell_`` pins, and window, ranking and formatter in the middle under the
``ser_frame`` pins.

The top reads each partition as the LEF abstract and Liberty views of its
routed database. Each view is written in a session that loads only its
own corner, from parasitics extracted with the kit's extraction rules
(IHP_rcx_patterns.rules, the file that sign-off reads) with capacitance
scaled by 1.12 at the slow and 0.88 at the fast corner, as sign-off does.
The top's own estimates ahead of routing scale the wire capacitance of
each corner in the same way. The top's LEF of the partition carries the
antenna areas of the gates and drivers behind each pin, as the hand-off
LEF does, so that the top's antenna repair sees them.

8.3 First sizes
---------------

The first estimate before synthesis is given below. Both outlines are
fixed from measured areas at RTL freeze.

========================= ============= ==========================================
Quantity                  Estimate      Derivation
========================= ============= ==========================================
Partition cells           350,000 um2   first estimate
Partition memories        318,880 um2   4 x 79,720 um2
Partition core            1.29 mm2      (cells + memories) / 0.52
Partition outline         960 x 1,340   height 1.4 x width
Memory column height      925 um        4 x 191.34 um and 3 channels of 50 um
Top strip height          190 um        top cells at about 50% utilization
Block outline             3,950 x 1,560 four partitions, channels, strip
========================= ============= ==========================================

8.4 Measured sizes and the lane count
-------------------------------------

The first synthesis and placement at ``LANES`` = 4 gave the counts below
(runs q01 and t02). Logic cells exclude the buffers that synthesis adds.

================ ================== ============ ===========================
Level            Logic cells, synth Placed cells Placed cells, whole block
================ ================== ============ ===========================
tcc_quadrant     19,142             21,522       86,088 (four copies)
hoheria_tcc      16,260             19,631       19,631
Block                                            105,719
================ ================== ============ ===========================

Scaled by the partition's synthesized size at three lanes (12,350 against
16,353 logic cells in a flat synthesis), the block would place about
84,000 cells at ``LANES`` = 3, which is nearer the planned 89,000 than
105,719. ``LANES`` stays at 4 because three lanes give 36 channels per
crossing and 12 channels per core cycle, which breaks the 48-channel
function and the throughput of 16 channels per cycle. Five lanes would be
further from the plan. The excess over the plan lies mainly in the
ranking (6,394 cells at synthesis) and in buffers added by repair.

8.5 Outlines at RTL freeze
--------------------------

RTL freeze is declared on the RTL of commit be3a3f3: the top's routing
was closed by its floorplan (run t05), and the partition's misses by the
flow. Since then the RTL has changed only by the mends of commit d87797d
(the slot count and the AXI slave, section 4.2 and section 5.1), laid out
on the same outlines. Coverage stays in the
continuous integration from freeze on.

The partition outline is sized from the final area of run q03, 717,540
um2 of cells and memories (57.08% of that run's core), at 52% and a
height of 1.4 times the width. Run q04 on this outline ended at 51.86%.
The top strip is sized from the top's own cell area (331,810 um2 after
scan) at 35% across the core width, because the ranking's region needs
room for its wires: at 50% and 40% global route did not converge (runs
t04 and t05). Each divider, the west group and the middle group stand
over the strip's full height, the middle group at 30% and the others at
55%.

================ ===================== ================================== ============
Level            Die (um)              Core (um)                          die_area_um2
================ ===================== ================================== ============
tcc_quadrant     1002.24 x 1398.60     (4.80, 3.78) to (997.44, 1394.82)  1.40173e6
hoheria_tcc      4098.72 x 1678.32     (4.80, 3.78) to (4093.92, 1674.54) 6.87897e6
================ ===================== ================================== ============

The top's partitions stand at a pitch of 1,023.36 um (78 TopMetal1
pitches of 13.12 um) with channels of 21.12 um, and its strip is 62 rows
(234.36 um) high.

9 Clock tree, power and rules
=============================

9.1 Clock tree
--------------

``core_clk`` enters on the west edge of the strip. The partitions' clock
pins, at the middle of each partition's north edge, are held out of the
tree builder and driven by a branch of their own: a buffered binary tree
of eleven ``sg13g2_buf_16`` in the strip 24 um north of the partitions,
with a buffer at the port, a repeater halfway, a buffer at the middle of
the row, one buffer for each half, one midway between the two pins of
each pair of partitions, and one above each pin. Every long wire of the
branch runs between two of its buffers, so it is a trunk net, and the two
halves are mirror images, so that the four pins are reached within 150
ps of each other at the slow and at the fast corner. A pin on any net but
the ``core_clk`` port's stops the flow. The tree builder then builds the
top's own tree for its registers and clock gates, with ``sg13g2_buf_8``
on the branches, every 200 um at most, and ``sg13g2_buf_4`` at the
leaves. Delay cells at the root of that tree (or of the partition branch,
if the registers are the later) put the top registers' mean arrival at
the pins' mean arrival plus the partition's mean flip-flop insertion, all
at the slow corner. The partition's views step writes that insertion
beside the timing views, because the views' clock tree path arcs give
only the earliest and the latest register. The cells are
``sg13g2_dlygate4sd3_1``, ``sd2_1``, ``sd1_1`` and ``sg13g2_buf_1``, the
largest that does not overshoot, and the tree stage stops if the result
is more than 0.1 ns off (60 ps is aimed at). At the slow corner the
latest partition pin is reached by 2.736 ns at most, and the top's
``core_clk`` registers' mean arrival is 4.489 ns at most, both release
1.1's figures.

The top's 48 clock gates each start a branch of their own, and so does
each leaf buffer of the ungated registers' tree. In run t34 that tree
alone spread its 1,093 registers over 0.408 ns at sign-off, of the top's
0.513 ns, while the estimate after the tree spread them over less than
0.2 ns: the leaf nets route on the lower layers, which the estimate on
the trunk layers does not see, and the routed trim below needs a delay
cell on each leaf to work with. The tree builder's own latency balancer
is switched off (``-no_insertion_delay``): at release 1.2 it put up to
nine ``sg13g2_buf_8`` delay buffers on a branch, up to 1.3 mm ahead of the
gates they delayed, which overshot by up to 0.6 ns and left the top's
registers 0.876 ns apart at sign-off, the latest in
``u_divider1/gen_step[0]``. Ahead of the tree, the gates and the ungated
registers are put on two nets of their own, each behind an
``sg13g2_buf_16`` at the middle of its loads, so that the tree builder
builds a tree for each and for each gate's registers. After the tree, the
root buffer of each gate's own tree is put beside the gate, since the tree
builder places it at the middle of the gate's registers, up to 500 um
away, where the gate's output slews by up to 0.35 ns. The stage then
estimates each branch's earliest and latest register at the slow
corner. The ungated leaves first share delay cells at the ungated root
(``clkbuf_core_registers``), so that the common part of their delay is on
the path that they share. The shared cells bring the latest leaf to one
``sg13g2_dlygate4sd1_1`` step under the target, so that every leaf keeps a
cell of its own to swap (with the whole difference shared, 140 of the 190
branches of run a4 had none). The
latest branch gets an ``sg13g2_dlygate4sd2_1`` of its own,
which moves the target with it, so that the routed trim below can move
every branch. Delay cells of the masters above then go in at each
branch's root, beside the gate or the leaf buffer (for a leaf that also
drives further tree buffers, at its registers' clock pins), until the
middle of every branch lies within 30 ps of the target, or five rounds
have run (the steps leave up to about 50 ps). A chain of more than 0.2 ns
is planned with at least one ``sg13g2_dlygate4sd1_1`` or ``sd2_1`` where
that costs less than 50 ps of error, since the trim can swap only those.
Chains of those two masters alone took five cells on many branches and
spread the registers over 0.348 ns in the estimate (run a3, against 0.174
ns in a2). Each cell carries the name of its branch as a property for the
trim. This runs ahead of the root balance above, which then reads
the final mean. The registers of one clock, spares included, must then
lie within 0.5 ns of each other at the slow corner at both levels (0.322
ns in the partition at release 1.2).

Each clock port drives one buffer placed beside it, which drives the
tree, at both levels: an ``sg13g2_buf_16`` for ``core_clk``, and for
``axi_clk`` the ``sg13g2_buf_4`` at the head of its delay chain (below). At the top the partition branch's first
buffer also stands beside the port, on the port's net. In run t34 the
top's port drove the tree's first buffer over 1,041 um with 0.453 ns of
slew at the slow corner, and in run q30 the partition's port drove its
tree's first buffer over 850 um with 0.309 ns. At the top, before the
branch balance, every tree net above the leaves whose driver and loads span more than 400
um and whose estimated slew exceeds 0.18 ns, or which spans more than 800
um, gets repeaters. Its loads are split in two along the longer side
where they lie more than 200 um apart, and each half, or all of them,
gets an ``sg13g2_buf_16`` halfway between the driver and their centre,
for up to five rounds. The bounds are set well under the limit, because
the estimate read a net of the gates' tree, six gates over 2,310 um, at
0.221 ns where it routed at 0.389 ns (run t34). Leaf nets get no
repeaters, since a repeater would delay some registers of a branch
against the rest. The partition gets none either: its tree has no branch
balance after the tree builder's own, and repeaters on one subtree put
its registers 0.599 ns apart (run q31); with the port buffer alone its
worst clock net read 0.208 ns (run a1). Every net of a clock tree, from the port to the
register, gate and macro clock pins, must have at most 0.3 ns of slew at
its load pins at the slow corner. The level figures measure it at both
levels on the routed parasitics, since sign-off's clock slew counts
register pins only.

Inside the partition the tree builder uses ``sg13g2_buf_8`` on the
branches, every 300 um at most, and ``sg13g2_buf_4`` at the leaves. A
leaf driver whose estimated slew at the slow corner exceeds 120 ps is
made ``sg13g2_buf_8``, which keeps every clock pin within the 150 ps
limit. The memory clock lead is set after that step, on the final leaf
delays. Left to choose, the tree builder used ``sg13g2_buf_16`` for every
buffer at both levels, which took a third of the block's power in data
taking (section 9.4). ``axi_clk`` has a small tree at the west end,
balanced against ``core_clk`` at the registers that cross between them:
the mean clock arrival of the ``axi_clk`` registers on paths between the
two clocks lies within 100 ps of that of the ``core_clk`` registers on
those paths, at the slow and at the fast corner. The tree keeps the kit's
fanout limit of 8.

The difference is made up by a chain at the ``axi_clk`` root: a bulk of
``sg13g2_dlygate4sd3_1``, a trim section of delay cells of two masters
with one footprint and the same pins (``sg13g2_dlygate4sd1_1`` and
``sg13g2_dlygate4sd2_1``, both 3.84 um wide), and a buffer at its end
that drives the tree. A chain of buffers
alone grows 2.4 times from the fast to the slow corner, against 2.2 times
for the ``core_clk`` registers' arrival, so that balanced at one corner
it misses at the other (run t15: -0.112 ns fast, -0.024 ns slow). The
chain is sized after the tree on placement estimates of both corners,
offset by their difference from the extracted routed top (run t22), with
about half of its delay cells of each master. The ECO round trims it on
the routed top's extracted parasitics of both corners by swapping delay
cells between the two masters until both corners lie within 50 ps, or no
swap gains 3 ps. A swap keeps each cell in place and each wire of the
chain as routed. A trim that resized chain cells to other widths had them
moved by legalization (run t22, +0.095 ns at the slow corner), and cells
resized in place had their nets routed again off the trunk layers. The
balance is measured with sign-off's own parasitics of each corner.

The routed wires grow the ``core_clk`` branches unevenly, so the ECO
round trims them on the routed top's extracted parasitics at the slow
corner, ahead of the ``axi_clk`` chain's trim and the timing repair. A
trim swaps branch cells between ``sg13g2_dlygate4sd1_1`` and
``sg13g2_dlygate4sd2_1`` (about 84 ps apart at the slow corner). A
planned pass chooses, for the common target that gives the smallest
spread, the number of swaps that brings each branch's middle closest to
it, and is kept only if the routed timing then reads the spread 2 ps
smaller. Then each pass moves every branch whose latest register lies
within 5 ps of the clock's latest one step earlier, and every branch
whose earliest lies within 5 ps of the clock's earliest one step later,
and is kept while the spread falls by 1 ps or more. A swap
keeps each cell in place and every wire as routed. An earlier trim
inserted new delay cells on the routed top instead (run z5, 0.405 ns of
skew). Their pins took new via stacks through the wires of other nets,
which were routed again after the round's timing, 512 of them, and the
arrivals that they moved went unseen: the top's hold at the fast corner
fell to -0.0005 ns. A swap adds no pin, so no unchanged net is routed
again for the trim.

The round reads the routed top as sign-off does: the kit's extraction
rules, the capacitance of each corner scaled by 1.12 (slow) and 0.88
(fast), and the project's constraints in mode ``func`` measured on the
routed parasitics. The flow's own constraints of the stage are left out,
since they fix the port budgets to the registers that the tree stage
chose, which on the routed t34 lay 92.5 ps from sign-off's choice at the
slow corner, and they leave ``scan_en`` free. Read so, the round's timing
of t34's final database equalled sign-off's within 0.5 ps on every
register path, and within 4.8 ps at every endpoint with both corners in
one session.

The round's result is then checked as sign-off will read it. It is
extracted again, and each corner and mode is timed in a session of its
own, with only that corner's libraries and the partition's view of that
corner: setup and hold in mode
``func`` at the slow corner, hold in modes ``func`` and ``shift`` at the
fast corner, slew and capacitance against their limits at both,
the ``core_clk`` register skew and the clock net slew at the slow corner,
and the ``axi_clk`` balance at both, each measured as the level figures
measure it. The check keeps 5 ps of margin on hold, setup,
skew and the balance. A data pin under the hold bound gets an
``sg13g2_dlygate4sd1_1`` beside its register if its setup slack at the
slow corner is at least 0.255 ns, a skew or a balance over its bound gets
the trims again, only the changed nets are routed again, and the result
is checked again. The check therefore also measures, and trims again, a
round that fell back to routing the whole top. A hold miss left after two
mends, a pin without that setup room, a hold miss at a pin that is not a
register's data pin (a clock gate's enable, a reset pin, a port), a
missed setup or a slew or capacitance violation stops the flow with a
message that names what was missed, since sign-off would fail on it. A
skew, a balance or a clock net slew still over its bound after the trims
is printed and left to the level figures, which fail on it, so that the
release can state the miss.

Every clock net from a clock pin to the last buffer level is a trunk net,
and routes on Metal4 and Metal5 only. The partition's clock pin is on
Metal4 and the top's clock ports are on Metal5, so every trunk starts on a
trunk layer. Each cell pin on a trunk net joins it by a via stack straight
up to Metal4, so the cells of the trunk are placed before global route
where Metal4 above their trunk pins is free of supply straps and macros,
and placed so again after the antenna diodes of global route are
legalized. The trunk nets are then routed alone, on Metal4 and Metal5
only, and held as fixed wires while the other nets are routed; the top's
ECO round keeps their wires. The ECO round routes again only the nets
whose pins its repair changed and keeps every other wire. A detailed
route that stops there falls back to routing the whole top again, and the
round's log says so. A
memory whose clock net would also feed tree cells is given a buffer of
its own, because no via stack fits on its Metal2 clock pin at the
memory's edge.

9.2 Power grid
--------------

Each partition has Metal1 rails, TopMetal1 straps running north-south over
its full height as its supply pins, and Metal5 straps across each memory's
Metal4 supply pins. Rows are 3.78 um high, which is nine Metal5 tracks,
so a via stack from each rail straight to TopMetal1 would land on a
reserved Metal5 track at every fourth rail. Each TopMetal1 strap therefore
has a Metal4 strap of the same net under it. Metal1 joins Metal4 at every
row, and Metal4 joins TopMetal1 only through Metal5 landings placed
between reserved tracks. The Metal5 straps over the memories likewise fit
between reserved tracks. The top's TopMetal1 straps lie on the same pitch
and join the partitions' straps. TopMetal2 carries no shape of the block.

The static IR-drop limit of 3% per rail is shared as 2.0% inside the
partition and 1.0% at the top, because the drops of the two levels add.

9.3 Manufacturability rules
---------------------------

The rules are generated by a script from the installed kit.

- Clock nets from the clock pin to the last buffer level route on Metal4
  and Metal5 only. A via stack from a pin up to Metal4 is part of the
  trunk, and so is a minimum-area patch that the router adds on one of the
  stack's own landings, when it is at most 0.75 um long. Any other shape
  of a trunk net on Metal1 to Metal3 is an exception.
- Scan flip-flops and every cell with five or more pins in its LEF view,
  supply pins counted, get one site of placement padding on each side.
- One Metal5 track in four over each partition, and one TopMetal1 track in
  four over the top, carry no shape, supply straps included.

A rule report on every routed database lists each exception, and the
count must be zero.

9.4 Power
---------

Power is judged in data taking. The workload is the testbench's run
``+test=workload +seed=1`` (300 crossings, 120 MHz and 60 MHz), at the
typical corner (1.20 V, 25 C) in mode func, as sign-off's power check
computes it from the activity of the final netlist in that run. The whole
run lasts 44,621 ns, most of it reset, coefficient and gain loading; the
figure is taken on its traffic alone, the window from 36,638.118 ns to
44,394.058 ns (7,755.94 ns):

- it opens when the first crossing's valid rises at the south ports
  (``dig_qN_valid`` together with ``dig_qN_marker``, any quadrant);
- it closes when the last frame's valid (``ser_valid``) falls at the north
  ports, so that the last frame's cycle lies inside.

The two times were read from that run, which is deterministic at its
seed, by scripts/power_window.py: it builds the RTL, the reference model
and the testbench with a probe bound into the top (the bench itself is
unchanged), runs the workload with the plusargs that sign-off uses, and
prints the two events. Both levels' sign-off configurations give this
window under ``[power]``. The window, the workload and the corner are
fixed from release 1.1's baseline on; ``make power-window`` finds the
window again and fails if either configuration differs from it.

At the top, each partition counts with its own sign-off run's power on
the same window, so the whole block's figure is the top's own power plus
four times the partition's.

Baseline, release 1.1 (commit 8e60df8, databases of runs q25 and t29),
measured on the window with ``signoff run --only power`` (run p01):

=================== ============ ========== ========= ======== ========
Level               Clock        Registers  Logic     Memories Total
                    network (mW) (mW)       (mW)      (mW)     (mW)
=================== ============ ========== ========= ======== ========
One tcc_quadrant    19.724       21.760     8.629     16.219   66.331
Top logic           24.321       24.734     10.779    0        59.834
Whole block         103.216      111.774    45.294    64.874   325.158
=================== ============ ========== ========= ======== ========

Target: the whole block's power on the window at most 292.64 mW, 10%
below the baseline. The top's sign-off configuration holds it as a goal
on ``power_mw``, which sign-off computes with the partitions counted.

In the baseline the clock trees take 103 mW, a third of the whole, almost
all of it in ``sg13g2_buf_16``, the master that the tree builder chose for
every buffer of both levels. Registers take 112 mW, most of it the
internal power of their clock pins, and the memories 65 mW. The recovery
is made in the clock network (section 9.1): smaller buffer masters at
both levels, and the partitions' matched branch at the top, which lowers
the insertion that the top's registers are delayed to and the hold
buffers that the skew between the partitions' pins called for. The RTL,
and with it every register and clock gate, is that of release 1.1.

A change is judged at the clock tree stage with the flow's own estimate
(scripts/power_estimate.tcl), which computes the power of a stage's
database at the typical corner on the activity that sign-off's power check
wrote for the same level, run and window, with wires estimated from
placement. On release 1.1's final databases it read 66.8 mW for the
partition and 58.1 mW for the top logic, against sign-off's 66.3 and
59.8 mW. Only sign-off's figure counts.

9.5 Spare cells
---------------

Both levels carry spare gates and flip-flops, so that a fix found after
tape-out can be made in the metal and via layers alone. They stand in
groups spread over every region where the level places standard cells,
and a typical fix takes the cells of one group. Every group holds the
cells below, each with its inputs tied low and its output open.

================== ===== ================================================
Master             Count Use
================== ===== ================================================
``sg13g2_nand2_1`` 2     two-input functions, with the inverters
``sg13g2_nor2_1``  2     two-input functions, with the inverters
``sg13g2_inv_1``   2     inversion of an input or an output
``sg13g2_xor2_1``  1     parity, comparison
``sg13g2_xnor2_1`` 1     parity, comparison
``sg13g2_mux2_1``  1     selection, and any three-input function
``sg13g2_a21oi_1`` 1     AND-OR-invert in one stage
``sg13g2_o21ai_1`` 1     OR-AND-invert in one stage
``sg13g2_buf_4``   1     drive of a long or heavily loaded net
``sg13g2_tielo``   3, 4  input ties, at most 8 pins each
================== ===== ================================================

Any function of three inputs is the multiplexer's choice, by one input,
between two functions of the other two, and each of those needs at most
one inverter and one of the NAND, NOR, XOR or XNOR gates. One group
therefore builds every function of up to three inputs.

A group also holds two flip-flops of the kind that the level's registers
are, ``sg13g2_sdfrbpq_1`` (scan flip-flop with asynchronous reset), on
``core_clk``. At the top, a group whose centre lies within 200 um of an
``axi_clk`` register holds two more on ``axi_clk``, so that a fix in the
AXI slave or its synchronizers finds a flip-flop of its own clock and
chain. The groups in the top's south port rows hold no flip-flops. Those
rows hold only the input port buffers and lie about 1,400 um from the
nearest clock leaf, so a spare flip-flop there would need a clock and a
scan wire of that length.

The spare flip-flops are connected as shown below, so that a fix that
takes one needs no clock or reset wire and keeps full scan.

=========== ==============================================================
Pin         Connection
=========== ==============================================================
D           tied low
CLK         a leaf of its own clock's tree, ungated, counted in that leaf's
            fanout limit of 8
SCE         the level's scan enable
SCD, Q      in a scan chain of its own clock, and nowhere else
RESET_B     the reset of its own clock's registers: ``rst_sync_n`` in the
            partition, the output of the ``core_clk`` or ``axi_clk`` reset
            synchronizer at the top
=========== ==============================================================

The reset pin is joined to the registers' reset because a register built
from a spare then resets with its neighbours, and because the spare
itself comes out of reset at a known value in simulation. Tied low it
would hold the chain at 0 in shift mode, and tied high it would start
unknown until its first clock edge. Each spare adds one pin to a reset net
of about 2,800 (partition) or 3,300 (top) pins, which repair buffers with
the rest.

Groups are placed on a grid whose cells are small enough that no cell
centre in a region lies more than 188 um from a grid point (distance
measured as ``|dx| + |dy|``). A group stands within 9 um of its grid point
(below), so every placed cell is within 200 um of a complete group.

============== ======================== =========================== ======
Level          Region                   Grid                        Groups
============== ======================== =========================== ======
tcc_quadrant   east of the memories'    3 columns by 7 rows,        21
               halos, full core height  at most 88 + 99 um
tcc_quadrant   the five bands west of   2 groups a band, at a       10
               it (south band, three    quarter and three quarters
               channels, north band)    of its width, at most
                                        107 + 79 um
hoheria_tcc    north strip's rows       29 groups along its middle, 29
                                        at most 71 + 116 um
hoheria_tcc    south port rows          13 groups along its middle, 13
                                        at most 157 + 17 um
============== ======================== =========================== ======

A group's cells are put on free sites in one of the two row pairs nearest
its grid point, two padding widths apart and a flip-flop one site more, so
that repair can size it up in place, after global placement and before
the chains are stitched, and locked. No cell gives way more than 5 um to
a cell that is already locked there, and a group that does not fit stops
the flow. No later step moves them: the legalization after
repair, the clock tree and global route places other cells around them,
the partition's channel clearing and the moves that clear the clock
trunks' via stacks leave locked cells where they are, and after each
antenna repair, which unlocks a cell that takes a diode, every spare is
locked again and any that moved is put back at the place that was
recorded with it.
The gates and tie cells are marked don't-touch, so that repair neither
removes nor resizes them. The flip-flops are left free, because a
don't-touch sink stops the tree builder, so repair may size one up.

Every spare is named ``spare_<level>_<group>_<kind>_<index>``, where level
is ``quadrant`` or ``top``, group is ``e``, ``w``, ``n`` or ``s`` and two
digits (east, west bands, north strip, south rows), kind is ``nand2``,
``nor2``, ``inv``, ``xor2``, ``xnor2``, ``mux2``, ``a21oi``, ``o21ai``,
``buf``, ``tie``, ``dff_core`` or ``dff_axi``, and index counts from 0
(for example ``spare_top_n02_dff_axi_1``). The net of tie cell
``spare_<level>_<group>_tie_<index>`` is ``spare_<level>_<group>_tied_<index>``,
since a netlist cannot give a cell and a net one name. A fix script finds the nearest spare of a kind from these names.

The spares take about 276 um2 a group with two flip-flops (0.6% more
utilization in the partition). Their share of each level's standard-cell
area must lie within 1% and 3%. The spare flip-flops switch only their
clock pins, and the gates nothing.

scripts/spare_check.tcl reports, for each level, the spares by master,
their area share, the largest distance from a placed cell to a complete
group, and every connection that differs from the rules above. It fails
past any of those bounds, on a group count other than 31 (partition) or
42 (top), and on a spare that is not locked. It runs on each routed
database in ``make signoff`` and on the partition's placed database in the
continuous integration's flow.

9.6 Metal-only change: empty frames skipped
-------------------------------------------

Release 1.4 adds two register fields to the top level and makes them in the
metal and via layers alone, on release 1.3's routed top database, with the
spare cells of section 9.5. The partition is not changed. Latency, throughput, every port
and every other register and field stay as they are. The scripts of this
section were built on the layout of commit 34171ac and run at that commit
only. The names and figures below are of that layout.

9.6.1 Function
~~~~~~~~~~~~~~

The two new fields are listed below. Both lie in register bits that read 0
at release 1.3.

========== ======= ===== ====== =====================================================
Register   Bits    Type  Reset  Description
========== ======= ===== ====== =====================================================
CTRL       [1]     RW    0      SKIP_EMPTY: a frame in which no cell passed is not sent
INFO       [19:16] RO    1      REVISION (0 at release 1.3)
========== ======= ===== ====== =====================================================

SKIP_EMPTY is written under byte strobe 0, as RUN is, and is cleared by the
core reset. While it is 1, a frame whose entry 0 has VALID at 0 is not sent.
Every entry of such a frame is empty, because the ranking fills the entries
in order. In the cycle in which ``ser_valid`` would have been 1 it stays 0,
and ``ser_frame`` is 0, as in every cycle without a frame. While SKIP_EMPTY
is 0 the block behaves exactly as release 1.3.

COUNT steps once for every crossing that reaches the north output register,
whether its frame is sent or skipped, modulo 16. The number of crossings
skipped between two frames is therefore the difference of their COUNT values
less one, and a receiver can count at most 15 of them. A crossing cut short
by a new marker never reaches the output register, so it neither steps COUNT
nor counts as skipped.

SKIP_EMPTY is a ``core_clk`` register loaded straight from the AXI slave's
access registers (``axi_clk``) under the register file's CTRL write enable,
exactly as RUN is. The two clocks are related, so this is a timed
single-cycle path and needs no synchronizer (section 2.1). The formatter
reads the register directly in the ``core_clk`` domain.

The register is written on the core edge that raises the register file's
acknowledge, the same edge that writes RUN. BVALID rises on the next
``axi_clk`` edge, which is the first or second core edge after it. A frame
loaded into the north output register by the core edge that raises BVALID of
the CTRL write, or by any later edge, is judged by the new SKIP_EMPTY. A frame
loaded after the CTRL write is accepted and before that edge may see either
value. One loaded earlier is judged by the old value. The output register takes
``ser_valid`` and the COUNT bits from one gated signal, so a frame is sent or
skipped whole.

The register table, the COUNT field and the reset table of the interface
document take the same wording.

9.6.2 Gates and nets
~~~~~~~~~~~~~~~~~~~~

The change joins the existing nets below. Names are those of the routed
netlist.

========================== ===================================================
Existing net               Meaning
========================== ===================================================
``access_wdata[1]``        Write data bit 1, AXI slave access register
``u_regfile/_0608_``       CTRL write enable, inverted, also used by RUN
``u_regfile/_0597_``       Local register index is CTRL (address bits [3:2] 0)
``u_regfile/net2877``      Register file ``state[0]``, 0 in the cycle that
                           loads a local read into ``access_rdata``
``u_regfile/_0593_``       Read data bit 1 ahead of the ``access_rdata`` load
``u_regfile/_0439_``       Read data bit 16 ahead of the ``access_rdata`` load
``u_regfile/_0466_``       INFO local read, inverted (also sets LATENCY bit 13)
``u_formatter/net2941``    ``frame_valid``, buffered, steps COUNT
``u_formatter/net1212``    ``frame_valid`` AND entry 0 VALID, inverted
``u_formatter/_134_``      ``frame_valid`` NAND ``count[0]``, also steps COUNT
``u_formatter/_133_``      ``frame_valid`` NAND ``count[1]``, also steps COUNT
========================== ===================================================

The taken cells and their connections are given below. Every input that was
tied low is taken off its tie, and every output is joined. Pins not listed
keep their nets.

============================ ========= ===============================================
Instance                     Master    Pins and nets
============================ ========= ===============================================
``spare_top_n00_dff_core_1`` sdfrbpq_1 D ``eco_skip_next``, Q is SKIP_EMPTY
                                       (``spare_top_n00_dff_core_1_scan_Q``)
``spare_top_n00_nor2_0``     nor2_1    A, B ``access_wdata[1]``, Y ``eco_wdata1_n``
``spare_top_n00_nor2_1``     nor2_1    A, B ``eco_wdata1_n``, Y ``eco_wdata1_delayed``
``spare_top_n00_mux2_0``     mux2_1    A0 ``eco_wdata1_delayed``, A1 SKIP_EMPTY,
                                       S ``u_regfile/_0608_``, X ``eco_skip_next``
``spare_top_n00_nand2_0``    nand2_1   A ``u_regfile/_0597_``, B SKIP_EMPTY,
                                       Y ``eco_ctrl_skip_n``
``spare_top_n00_inv_0``      inv_1     A ``u_regfile/_0593_``, Y ``eco_rdata1_n``
``spare_top_n00_o21ai_0``    o21ai_1   A1 ``u_regfile/net2877``, A2 ``eco_ctrl_skip_n``,
                                       B1 ``eco_rdata1_n``, Y ``eco_rdata1`` to
                                       ``u_regfile/_1129_`` C
``spare_top_n00_inv_1``      inv_1     A ``u_regfile/_0439_``, Y ``eco_rdata16_n``
``spare_top_n00_nand2_1``    nand2_1   A ``eco_rdata16_n``, B ``u_regfile/_0466_``,
                                       Y ``eco_rdata16`` to ``u_regfile/_0960_`` C
``spare_top_n00_buf_0``      buf_4     A SKIP_EMPTY, X ``eco_skip_mid``
``spare_top_n10_buf_0``      buf_4     A ``eco_skip_mid``, X ``eco_skip_far``
``spare_top_n20_nand2_0``    nand2_1   A ``eco_skip_far``, B ``u_formatter/net1212``,
                                       Y ``eco_keep``
``spare_top_n20_nand2_1``    nand2_1   A ``u_formatter/net2941``, B ``eco_keep``,
                                       Y ``eco_send_n``
``spare_top_n20_inv_0``      inv_1     A ``eco_send_n``, Y ``eco_send`` to
                                       ``u_formatter/_316_`` A and ``_304_`` A
``spare_top_n20_nor2_0``     nor2_1    A ``u_formatter/_134_``, B ``eco_send_n``,
                                       Y ``eco_frame124`` to ``ser_frame[124]`` D
``spare_top_n20_nor2_1``     nor2_1    A ``u_formatter/_133_``, B ``eco_send_n``,
                                       Y ``eco_frame125`` to ``ser_frame[125]`` D
``spare_top_n20_buf_0``      buf_4     A ``eco_send``, X ``eco_send_far`` to
                                       ``ser_valid`` D
============================ ========= ===============================================

The multiplexer holds SKIP_EMPTY unless ``_0608_`` is 0, when it loads write
data bit 1. The two NOR gates, each with both inputs on one net, only delay
that bit, because the groups hold no delay cell (section 9.6.4). The read of
CTRL bit 1 adds the term ``state[0]`` = 0 AND index CTRL AND SKIP_EMPTY to
read data bit 1, the same term that RUN gives bit 0. INFO bit 16 takes the
inverted INFO select, as LATENCY bit 13 does.

In the formatter, ``eco_send`` is ``frame_valid`` AND (entry 0 VALID OR NOT
SKIP_EMPTY). It replaces ``frame_valid`` at the ``ser_valid`` register and in
the gates of ``ser_frame[127:124]``. Bits 126 and 127 take it on the
existing NAND gates ``_316_`` and ``_304_``. Bits 124 and 125 share their NAND
gates with the COUNT increment, so they take new NOR gates, and the old
inverters ``u_formatter/_163_`` and ``_161_`` stay in place with their
outputs open. COUNT keeps ``frame_valid``. Bits [123:0] need no change,
because they are already 0 when entry 0 is empty.

The flip-flop keeps its clock leaf (``clknet_leaf_14_core_clk_registers``),
its reset (the ``core_clk`` synchronizer output, ``net1223``), its scan enable
and its place on its ``core_clk`` chain. Its Q still drives the next chain
input. No cell is added, moved, resized or removed, fill and tap cells
included. The 39 changed nets (16 of them new) are routed again on Metal1 to
Metal5, and clock trunks, reserved tracks, padding and TopMetal1 stay.

Every tap of a signal that exists in several buffered copies is taken from
the copy nearest to its spare that can take one more load under the
library's fanout limit of 8, and every changed net stays within that limit
after the change. Where no copy of the inverted ``frame_valid`` AND entry 0
VALID has room (as on release 1.3's second candidate, run t39), a copy of
the true signal with room is taken through the free inverter of group n20,
``spare_top_n20_inv_1``, which then joins the taken spares.

Run t36's routed netlist with these connections made by hand was simulated
beside the unchanged one, with the partitions as RTL and the memories as
models, by a scratch bench that is not part of the repository; the
change's own tests are the patched testbench's (section 10). With SKIP_EMPTY
at 0 every output matched in every cycle. With it at 1 every empty frame was
skipped, and every sent frame, COUNT included, equalled the unchanged
netlist's, for CTRL writes at twelve phases of the frame cadence.

9.6.3 Spares and wires
~~~~~~~~~~~~~~~~~~~~~~

The cells come from three north strip groups, as listed below. Group n00
lies at the register file and n20 at the formatter's COUNT bits. The
function needs only those two, but the SKIP_EMPTY wire between them is 2.8
mm long, so group n10, midway, gives its buffer as a repeater. Distances are
``|dx| + |dy|`` from the group centre.

===== ================ ===================== ============================== =========
Group Centre (um)      Cells taken           Cells served                   Distance
===== ================ ===================== ============================== =========
n00   74.7, 1558.5     dff_core_1, mux2,     register file D and read gates 29 to 119
                       nand2 x2, nor2 x2,    (x 69 to 160 um)
                       inv x2, o21ai, buf
n10   1489.3, 1558.0   buf                   repeater                       1,406 and
                                                                            1,422
n20   2899.0, 1558.0   nand2 x2, nor2 x2,    ``ser_frame[127:124]`` and     125 to 152
                       inv (x2, see 9.6.2),  their gates (x 2843 to 2871)
                       buf
===== ================ ===================== ============================== =========

The flip-flop is taken from n00 rather than n01 because its clock arrives
37 ps earlier at the fast corner (1.761 against 1.798 ns, late), which is
hold margin on the path from ``access_wdata[1]``, and because n00 is 140 um
nearer the register file.

The new wire, measured as ``|dx| + |dy|`` from the driver pin, or from the
nearest pin already on the net, to each new load pin, is given below. It
totals about 6.1 mm, of which 4.0 mm lies in the three long nets.

========================== ==================================================== ============
Net                        From, to                                             Length (um)
========================== ==================================================== ============
``eco_skip_mid``           n00 buffer, n10 buffer                               1,406
``eco_skip_far``           n10 buffer, n20 ``nand2_0``                          1,422
``eco_send_far``           n20 buffer, ``ser_valid`` D                          1,171
``eco_frame124``           n20 ``nor2_0``, ``ser_frame[124]`` D                 160
``eco_frame125``           n20 ``nor2_1``, ``ser_frame[125]`` D                 153
``u_formatter/_134_``      ``_162_``, n20 ``nor2_0``                            153
``u_formatter/_133_``      nearest load, n20 ``nor2_1``                         154
``u_formatter/net2941``    nearest load, n20 ``nand2_1``                        145
``u_formatter/net1212``    nearest load, n20 ``nand2_0``                        126
``eco_send``               n20 ``inv_0``, ``_304_`` A, ``_316_`` A, n20 buffer  254
``u_regfile/_0439_``       ``_0959_``, n00 ``inv_1``                            133
``u_regfile/_0593_``       ``_1128_``, n00 ``inv_0``                            111
``eco_rdata16``            n00 ``nand2_1``, ``_0960_`` C                        90
``eco_rdata1``             n00 ``o21ai_0``, ``_1129_`` C                        62
``access_wdata[1]``        nearest load, n00 ``nor2_0``                         69
other 18 branches          inside n00 and n20, and to nearby nets               under 56
========================== ==================================================== ============

Without the n10 repeater, ``eco_skip_far`` would run 2.8 mm from the n00
buffer and read 3.82 ns of slew at the slow corner on the average wire
figures of section 9.6.4, against the library limit of 2.507 ns. With it the
worst new slew is 1.12 ns. The three long nets must reach their far gates without a
diode. A piece of metal joined to the far gate before it is joined to the
driver must stay under the kit's cumulative ratio of 200 times the gate
area, which is about 240 um of 0.2 um wire at a ``nand2_1`` input, 226 um at
a flip-flop D and 315 um at a ``buf_4`` input. Each long net therefore runs on
its highest layer and drops to its far gate close beside it, so that the
long run is joined to the driver as soon as it is formed.

The change is routed in a scratch copy of the top in which every other net
is fixed metal: its wires are drawn as special wires, each segment half
its width shorter at both ends, since the router reads a special wire's
ends as extended by that much, and its pins are taken off it. Four rules
follow from the trials on release 1.3's candidates (runs m1 to m3):

- A net whose Metal2 lies over a signal pin of a taken spare (by 0.1 um or
  more both ways) is routed again with the changed nets, since the router
  otherwise reaches such a pin only through Metal1 beside it and mostly
  failed there. A clock net is never routed again.
- The track beside each clock trunk net (a clock net that drives no
  register and no macro) is kept free on Metal2 to Metal5, except within
  5 um of a changed net's cell, so that the long nets add no coupling to the
  ``core_clk`` and ``axi_clk`` trees.
- Metal2 and Metal3 are kept out of the route except within 15 um of a
  changed net's cells, so that each changed net runs on Metal4 and
  Metal5 between its pins and a long net reaches its far gate by a short
  drop, as the antenna rule above asks.
- The routed wires are put into the patched top, and every other net's
  wires, every special wire and every cell are compared with the release's
  top, which must show them unchanged.

9.6.4 Timing estimate
~~~~~~~~~~~~~~~~~~~~~

The estimate reads the routed top of run t36 as sign-off does, with its
extracted parasitics, each corner alone and the constraints in mode ``func``.
The change is applied to the database in memory. Each changed net keeps the
extracted model of its existing part and gets a pi model and Elmore delay
for each new branch. Two sets of wire figures are used, with capacitance
scaled by 1.12 at the slow and 0.88 at the fast corner as the flow does:

- the platform's average signal wire (2.073 ohm and 0.173 fF per um), and
- the mean of Metal4 and Metal5 (0.658 ohm and 0.126 fF per um).

Lengths are taken 20% longer at the slow corner for detours, and as measured
at the fast corner, so that hold is not helped by wire that may not be
there. Hold is also given with no new wire at all, as a lower bound. The
slack of each new path class is given below in ns, setup at the slow corner
and hold at the fast corner, with the hold uncertainty of the constraints
(0.15 ns between the clocks, 0.05 ns within one).

=========================================== ========= ========= ======= ======= =======
Path                                        Setup,    Setup,    Hold,   Hold,   Hold,
                                            average   M4-M5     average M4-M5   no wire
=========================================== ========= ========= ======= ======= =======
``access_wdata[1]`` to SKIP_EMPTY           5.965     6.032     0.150   0.137   0.102
CTRL write enable to SKIP_EMPTY             4.120     4.174     0.237   0.226   0.188
SKIP_EMPTY to itself                        7.108     7.131     0.260   0.259   0.259
CTRL read bit 1 to ``access_rdata[1]``      4.248     4.353     0.206   0.182   0.148
INFO read bit 16 to ``access_rdata[16]``    4.096     4.216     0.298   0.272   0.222
SKIP_EMPTY to the formatter gates           3.531     5.012     1.085   0.646   0.305
Every path into ``ser_valid``               2.357     2.921     1.114   0.815   0.378
Paths through ``eco_send`` to bits 127:124  2.910     3.141     0.781   0.646   0.305
COUNT through the NOR gates, bits 124, 125  2.910     3.158     0.383   0.343   0.262
=========================================== ========= ========= ======= ======= =======

The same paths at the other corner, on the average figures, are given
below. None is near its bound.

=========================================== ============== =============
Path                                        Setup, fast    Hold, slow
=========================================== ============== =============
``access_wdata[1]`` to SKIP_EMPTY           7.260          0.816
CTRL write enable to SKIP_EMPTY             6.525          1.015
SKIP_EMPTY to itself                        7.710          0.753
CTRL read bit 1 to ``access_rdata[1]``      6.483          0.827
INFO read bit 16 to ``access_rdata[16]``    6.388          1.248
SKIP_EMPTY to the formatter gates           6.272          2.877
Every path into ``ser_valid``               6.063          3.112
Paths through ``eco_send`` to bits 127:124  6.304          2.326
COUNT through the NOR gates, bits 124, 125  6.327          1.182
=========================================== ============== =============

Every new path holds at least +0.102 ns at the fast corner with no wire, so
the bar of +0.030 ns is met with spare gates and wire alone. The worst is
the path from ``access_wdata[1]``, an ``axi_clk`` register, into the
``core_clk`` flip-flop. Without the two NOR gates it read +0.062, +0.057 and
+0.045 ns in the three columns, within 15 ps of the top's worst hold path
and under it with no wire. The worst new setup is +2.357 ns, into
``ser_valid`` from ``frame_valid``, and the top's worst slacks stay at +0.289
ns setup and +0.050 ns hold. No slew or capacitance limit is exceeded.

SKIP_EMPTY joins the ``core_clk`` registers that cross from ``axi_clk``,
which grow from 122 to 123. Its clock arrives at 3.947 ns (slow, mean of
early and late) against their mean of 4.020 ns, so the balance of section
9.1 moves from +0.1338 to +0.1344 ns at the slow corner and from +0.0110 to
+0.0112 ns at the fast corner. Run t36 already misses the 0.1 ns bound at
the slow corner, and this change neither causes nor mends that.

9.6.5 Hazards
~~~~~~~~~~~~~

The cases below need care. Each states what the block does.

====================================== =========================================================
Case                                   Behaviour
====================================== =========================================================
CTRL write in the cycle of a frame     The frame is sent or skipped whole, judged by the old or
load                                   the new value as given in section 9.6.1. COUNT steps in
                                       either case.
Core reset alone                       SKIP_EMPTY clears with RUN, and frames are sent again
                                       until software sets it. COUNT restarts at 0. An AXI reset
                                       alone leaves SKIP_EMPTY as it was.
Scan shift through the flip-flop       The flip-flop keeps its chain position, so chain lengths
                                       and the scan flush are unchanged. After shift it holds the
                                       last bit shifted in, so a core reset must follow scan, as
                                       for RUN. Its D now comes from logic, not a tie, so test
                                       patterns must be generated again from the changed netlist.
Crossing cut short by a new marker     No frame reaches the output register, COUNT does not step
                                       and nothing is skipped.
Quadrant left out for a marker         Its cells are removed before ranking, so a crossing whose
difference                             only passing cells came from it is empty and is skipped.
16 or more empty crossings in a row    COUNT wraps, and the receiver cannot tell 16 skipped
                                       crossings from none.
====================================== =========================================================

After the change groups n00, n10 and n20 are no longer complete. The
largest distance from a placed top cell to the centre of a complete group
grows from 186 to 326 um, at the west end of the strip, so the change's own
sign-off configuration must take the taken spares as used rather than as
faults.
Group n00 still holds its ``xor2``, ``xnor2``, ``a21oi``, one ``core_clk`` and
two ``axi_clk`` flip-flops for a later fix.

10 Test
=======

Every flip-flop is a scan flip-flop, the spare flip-flops included
(section 9.5). Each partition has two scan chains.
The top has two ``core_clk`` chains and one ``axi_clk`` chain, so no chain
crosses a clock domain and no lockup latch is needed. No chain ends on a
synchronizer's first stage. The chains run straight to the west-edge scan
ports, eleven in all (section 1.1 of the interface document).

Release 1.4's testbench is release 1.3's with a patch (eco/), run by
``make eco-bench`` on the patched RTL. It adds the tests below; the
workload run stays with SKIP_EMPTY at 0, since the power window is
measured on it.

=================== ==============================================================
Test                Checks
=================== ==============================================================
``skip_registers``  CTRL and INFO reset values and read-back, every strobe pattern
``skip_strobe``     CTRL writes without byte strobe 0 in mid-traffic
``skip_empty``      empty crossings of each kind skipped at 1 and sent at 0
``skip_gaps``       15, 16 and 17 skipped crossings, COUNT of the next frame
``skip_write``      SKIP_EMPTY writes at every phase of the frame cadence
``skip_reset``      a core reset alone with SKIP_EMPTY at 1, an AXI reset alone
``skip_count``      skipped crossings counted in a run of their own
=================== ==============================================================

11 Sign-off targets
===================

The targets are given below. The slow corner is 1.08 V and 125 C with 5%
OCV, and hold is also checked at the fast corner.

============================== =================================================
Target                         Value
============================== =================================================
Setup and hold uncertainty     250 ps and 50 ps, 100 ps more between the clocks
Periods                        8.333 ns core, 16.666 ns AXI, 40 ns in shift
Latency                        fixed, 32 core cycles, at most 36
Throughput                     4 x ``LANES`` channels per core cycle, one frame
                               every 3 core cycles
Partition utilization          52%
Static IR drop                 2.0% partition, 1.0% top
Signal layers                  Metal1 to Metal5 in a partition, Metal1 to
                               TopMetal1 at the top
Planned cells                  19,000 partition, 13,000 top
Power in data taking           at most 292.64 mW for the whole block on the
                               workload's traffic window (section 9.4)
Register skew                  0.5 ns per clock and level, slow corner
Clock net slew                 at most 0.3 ns at every load pin of every
                               clock tree net, slow corner, both levels
Flat setup                     at least +0.200 ns at the slow corner in mode
                               func, so that a metal-only fix has room
                               across the partitions' edge
Hold margin at the top         at least 30 ps at the fast corner, at sign-off
                               and in flat timing, so that a metal-only fix
                               does not start from a path at the bar
Spare cells                    1% to 3% of each level's cell area, every
                               placed cell within 200 um of a complete group
                               (section 9.5)
============================== =================================================
