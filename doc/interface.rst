..
   ===========================================================================
   interface.rst : ports, registers and frames of Hoheria-TCC
   ===========================================================================

=====================
Hoheria-TCC Interface
=====================

Hoheria-TCC receives channel words from four digitizer quadrants on its
south edge and sends one 128-bit trigger frame per bunch crossing to the
serializers on its north edge. An AXI4-Lite slave on the west edge holds
the gains, the time-walk coefficients and the time window. This document
gives everything that is visible at the block's ports. Widths are given
for the planned ``LANES`` = 4, with the general form where it differs.

1 Ports
=======

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the table below. All of
them sit on the west edge.

=============== ====== ===== ======================================================
Port            Dir    Width Description
=============== ====== ===== ======================================================
``core_clk``    in     1     Core clock, 120 MHz (25 MHz in scan shift)
``axi_clk``     in     1     AXI clock, 60 MHz, core clock divided by 2, rising
                             edges aligned (25 MHz in scan shift)
``core_rst_n``  in     1     Core reset, active low
``axi_rst_n``   in     1     AXI reset, active low
``scan_en``     in     1     Scan shift enable, 0 in functional mode
``test_mode``   in     1     Test mode, 0 in functional mode
``scan_in``     in     11    Scan chain inputs
``scan_out``    out    11    Scan chain outputs
=============== ====== ===== ======================================================

Scan chain ``scan_in[0]`` and ``scan_in[1]`` are the top level's two
``core_clk`` chains, ``scan_in[2]`` is its ``axi_clk`` chain, and
``scan_in[3 + 2q + c]`` is chain ``c`` of quadrant ``q``.

1.2 South edge
--------------

Each quadrant ``N`` (0 to 3) has the ports below, sampled on the rising
edge of ``core_clk``.

==================== ====== =========== ==============================================
Port                 Dir    Width       Description
==================== ====== =========== ==============================================
``dig_qN_data``      in     22 x LANES  Channel words, word ``l`` in bits
                                        [22l+21:22l]
``dig_qN_valid``     in     1           The words of this cycle are valid
``dig_qN_marker``    in     1           This cycle is slot 0 of a crossing; read
                                        only while ``dig_qN_valid`` is 1
==================== ====== =========== ==============================================

A channel word holds the raw energy E in bits [11:0] and the time of
arrival T in bits [21:12], both unsigned.

1.3 North edge
--------------

The frame ports are registered and change only after a rising edge of
``core_clk``.

============== ====== ====== =================================================
Port           Dir    Width  Description
============== ====== ====== =================================================
``ser_frame``  out    128    Trigger frame, all zero while ``ser_valid`` is 0
``ser_valid``  out    1      High for one cycle with each frame
============== ====== ====== =================================================

1.4 AXI4-Lite slave
-------------------

The slave has a 17-bit address and 32-bit data. It is clocked by
``axi_clk``. AWPROT and ARPROT are not provided.

================== ====== ===== =========================================
Port               Dir    Width Description
================== ====== ===== =========================================
``s_axi_awaddr``   in     17    Write address
``s_axi_awvalid``  in     1     Write address valid
``s_axi_awready``  out    1     Write address ready
``s_axi_wdata``    in     32    Write data
``s_axi_wstrb``    in     4     Write byte strobes
``s_axi_wvalid``   in     1     Write data valid
``s_axi_wready``   out    1     Write data ready
``s_axi_bresp``    out    2     Write response, OKAY (0) or SLVERR (2)
``s_axi_bvalid``   out    1     Write response valid
``s_axi_bready``   in     1     Write response ready
``s_axi_araddr``   in     17    Read address
``s_axi_arvalid``  in     1     Read address valid
``s_axi_arready``  out    1     Read address ready
``s_axi_rdata``    out    32    Read data, 0 with SLVERR
``s_axi_rresp``    out    2     Read response, OKAY (0) or SLVERR (2)
``s_axi_rvalid``   out    1     Read data valid
``s_axi_rready``   in     1     Read data ready
================== ====== ===== =========================================

2 Channel data and crossings
============================

2.1 Crossing format
-------------------

A bunch crossing occupies three consecutive core cycles, slots 0, 1 and
2. The cycle with ``dig_qN_valid`` and ``dig_qN_marker`` both 1 is slot 0,
and the next two cycles are slots 1 and 2, whatever the marker does in
them, unless a marked word starts a new crossing. Channel ``LANES x slot + lane`` of
the quadrant is carried by word ``lane`` in cycle ``slot``. A word whose
``dig_qN_valid`` is 0 in slot 1 or 2 counts as a channel of zero energy.
Words outside a crossing are ignored.

A marked valid word in slot 1 or 2 sampled while RUN is 1 starts a new
crossing, and the crossing that it interrupts sends no frame. A marked
valid word sampled while RUN is 0 starts no crossing. In slot 1 or 2 of a
started crossing it is that slot's word.

The four quadrants' markers must coincide. The block frames on quadrant
0. A crossing starts when quadrant 0 presents a marked valid word while
RUN is 1 (section 4.1), and the cells of every quadrant in the same three
cycles belong to it.

A quadrant ``q`` differs in a cycle when it starts a crossing in that
cycle and quadrant 0 does not, or the other way round. Only a crossing
accepted while RUN is 1 counts as started, so markers are not compared
while RUN is 0. Each differing cycle sets the sticky bit
``MARKER_ERR[q]``. When quadrant ``q`` differs in any of the three cycles
of a crossing, all three of its cells are left out of that crossing's
frame, and the cells of the other quadrants are ranked as usual.

RUN is sampled by each quadrant when a marked valid word arrives. A
crossing that has started runs to its end when RUN falls. Crossings already inside the
block always reach the frame at the fixed latency. A marked word sampled
on the fourth core edge after BVALID of a RUN write rises, or later,
sees the new RUN. One sampled after the write is accepted and before that
edge may see the old or the new value.

2.2 Calculation
---------------

The arithmetic below is exact: the reference model and the RTL give the
same bits. ``>>>`` is an arithmetic right shift (rounding toward minus
infinity), and multiplications are exact.

=================== ===================================================== ===========
Quantity            Definition                                            Width
=================== ===================================================== ===========
Ec                  (E x G) >> 10                                         14 unsigned
x                   E                                                     12 unsigned
h1                  c1 + ((x x c2) >>> 12)                                12 signed
walk                c0 + ((x x h1) >>> 12)                                13 signed
t                   T - walk, clamped to 0 to 1023                        10 unsigned
Ec x t              product                                               24 unsigned
cell sum_e          sum of Ec over the cell's lanes                       14 + ceil(log2 LANES)
cell sum_et         sum of Ec x t over the cell's lanes                   24 + ceil(log2 LANES)
weighted time       floor(sum_et / sum_e), 0 when sum_e is 0              10 unsigned
=================== ===================================================== ===========

G is the channel's 12-bit gain with 10 fraction bits. The coefficient
word of the channel's segment holds c2 in bits [31:22], c1 in [21:11] and
c0 in [10:0], each in two's complement. The segment is E[11:5], and the
word lies at address ``128 x slot + E[11:5]`` of the lane's memory.

The cell of a quadrant in one cycle is formed by its ``LANES`` channel
words of that cycle. Cell index in the frame is ``3 x quadrant + slot``.

2.3 Window and ranking
----------------------

A cell passes the window when its sum_e is greater than 0, LOW <= weighted
time <= HIGH, and its quadrant is not left out (section 2.1). The window
limits are copied once for each crossing, when its slot 0 cells reach the
window stage, so all twelve cells of a crossing are judged against the
same limits.

The passing cells are ranked by full-width sum_e, highest first. Equal
sums go to the lower cell index. The first four fill the frame's entries
0 to 3, and entries without a cell are all zero.

2.4 Frame format
----------------

Each frame is laid out as shown in the next table.

============ ======== =================================================
Bits         Field    Content
============ ======== =================================================
[127:124]    COUNT    Crossing count, modulo 16. It is 0 for the first
                      crossing after core reset and steps by 1 for
                      every crossing that reaches the output register,
                      whether its frame is sent or skipped (release 1.4
                      on). At release 1.3 no frame is skipped, and
                      COUNT steps with each frame sent.
[123:93]     ENTRY0   Entry with the highest energy
[92:62]      ENTRY1   Second
[61:31]      ENTRY2   Third
[30:0]       ENTRY3   Fourth
============ ======== =================================================

Each 31-bit entry holds the fields below.

=========== ======== =========================================================
Entry bits  Field    Content
=========== ======== =========================================================
[30]        VALID    1 for an entry filled by a cell
[29:26]     CELL     Cell index, 0 to 11
[25:10]     SUM_E    Cell sum_e, saturated at 65,535
[9:0]       TIME     Weighted time
=========== ======== =========================================================

From release 1.4 on, a frame whose entry 0 has VALID at 0 is skipped while
SKIP_EMPTY (CTRL[1]) is 1. Every entry of such a frame is empty, because
the entries are filled in order. ``ser_valid`` stays 0 in the cycle in
which it would have been 1, and ``ser_frame`` is 0. A frame is sent or
skipped whole. A frame loaded into the north output register by the core
edge that raises BVALID of the CTRL write, or by any later edge, is judged
by the new SKIP_EMPTY. A frame loaded after the CTRL write is accepted
and before that edge may see either value. One loaded earlier is judged
by the old value. Software written for release 1.3 must leave CTRL[1] at 0, since a
1 written to that reserved bit turns skipping on from release 1.4.

The number of crossings skipped between two sent frames is the difference
of their COUNT values less one, modulo 16. A receiver can therefore count
at most 15 skipped crossings, and cannot tell 16 from none. A crossing cut
short by a new marker never reaches the output register, so it neither
steps COUNT nor counts as skipped.

2.5 Latency and throughput
--------------------------

Let core edge k be the rising edge of ``core_clk`` that samples quadrant
0's marked valid word of a crossing. That crossing's frame is loaded into
the north output register by core edge k + 32, so ``ser_valid`` is high in
the cycle that follows edge k + 32 unless the frame is skipped (section
2.4). The latency of 32 cycles is fixed for every frame. One crossing can
start every third cycle, so the block takes 4 x ``LANES`` channels (16)
per cycle and sends one frame every three cycles.

3 Register map
==============

3.1 Address map
---------------

The 17-bit AXI address space is divided as shown below. Address bits
[1:0] are ignored. An access to an address that this section does not
list completes with SLVERR, returns 0 on a read and changes nothing.

=================== ========================================================
Address             Content
=================== ========================================================
0x00000             CTRL
0x00004             STATUS
0x00008             WINDOW
0x0000C             INFO
0x00100 to 0x001FC  GAIN: quadrant in bits [7:6], channel in bits [5:2]
0x10000 to 0x1FFFC  COEF: quadrant in bits [15:14], lane in [13:11], word in
                    [10:2]
=================== ========================================================

A GAIN address whose channel is 3 x ``LANES`` or more, and a COEF address
whose lane is ``LANES`` or more, is unmapped.

3.2 Registers
-------------

Write strobes are applied per byte to every writable field. A field that
a strobe does not cover is left unchanged. Reserved bits read 0. A write to
a read-only field, INFO included, completes with OKAY and changes
nothing.

========== ======= ===== ====== =========================================================
Register   Bits    Type  Reset  Description
========== ======= ===== ====== =========================================================
CTRL       [0]     RW    0      RUN: channel words are accepted
CTRL       [1]     RW    0      SKIP_EMPTY, from release 1.4 on: a frame in which no cell
                                passed is not sent (section 2.4). At release 1.3 the bit
                                is reserved and reads 0.
STATUS     [0]     RO    0      BUSY: a quadrant has a crossing in progress, a word in its
                                pipeline, or still sees RUN at 1
STATUS     [7:4]   W1C   0      MARKER_ERR[3:0]: quadrant's marker differed (bit 4 is 0);
                                a difference in the cycle of a clear sets the bit again
WINDOW     [9:0]   RW    0      LOW, lowest weighted time that passes
WINDOW     [25:16] RW    1023   HIGH, highest weighted time that passes
INFO       [3:0]   RO    LANES  Lanes per quadrant
INFO       [7:4]   RO    4      Quadrants
INFO       [15:8]  RO    32     Latency in core cycles
INFO       [19:16] RO    1      REVISION, 1 from release 1.4 on. At release 1.3 the field
                                is reserved and reads 0.
GAIN       [11:0]  RW    1024   Channel gain, 10 fraction bits (1024 is 1.0)
COEF       [31:0]  RW    none   Coefficient word, c2 [31:22], c1 [21:11], c0 [10:0]
========== ======= ===== ====== =========================================================

MARKER_ERR[q] is set 15 core cycles after the edge that samples the
differing word. A read of STATUS whose handshake is on that edge or later
shows it.

The coefficient memories are not reset. A coefficient word must be
written before a crossing uses it.

4 Transfers
===========

4.1 Access order
----------------

The slave executes one access at a time. A write is accepted when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1. ``s_axi_awready`` and
``s_axi_wready`` are then high together for one cycle. Whenever the slave
can accept a transfer and both a write and a read are presented, the
write is accepted first, and the read waits until the write response has
been accepted. The next
transfer is accepted only after the response of the previous one has been
taken (``bready`` or ``rready``). Every write is complete in the core
before its BVALID rises. BVALID or RVALID rises at most 1 axi cycle after
the handshake for CTRL, STATUS, WINDOW, INFO and an unlisted address, and
at most 5 axi cycles after it for GAIN and COEF.

4.2 Coefficient access
----------------------

COEF is accessed only while RUN is 0 and BUSY is 0. An access at any other
time completes with SLVERR, returns 0 on a read and changes no memory. RUN
as written by an earlier access is the value checked, so a read of COEF
that follows a write setting RUN gets SLVERR.

BUSY stays 1 after RUN is cleared until every quadrant has seen RUN at 0
and its pipeline has drained. A read of STATUS whose handshake comes 18
core cycles or more after the edge that raises BVALID of the write that
clears RUN returns BUSY at 0. Software clears RUN and
polls STATUS until BUSY is 0 before accessing COEF.

4.3 Gain and window writes
--------------------------

GAIN and WINDOW can be written at any time. The new value is used by
every crossing whose slot 0 word is sampled after BVALID of the write
rises. A crossing already inside the block when the write completes uses
either the old or the new value for a gain, and one window, old or new,
for all its cells.

4.4 Resets
----------

Each reset must be held low for at least 8 cycles of ``core_clk`` (4 of
``axi_clk``), with both clocks running. Assertion and release are both
taken through a two-stage synchronizer in the reset's own domain. The AXI
reset takes effect 2 axi cycles after the port changes, and the core
reset 4 core cycles after it, because two more core stages let the slave
see a core reset before it takes effect.

========================= ===================================================================
Reset                     Effect
========================= ===================================================================
``core_rst_n`` alone      Clears RUN, SKIP_EMPTY (release 1.4 on), STATUS, WINDOW, the gains
                          and every pipeline register. Crossings inside the block are lost
                          and no frame is sent for them. The next frame, sent or skipped, has
                          COUNT 0. A transfer that the slave has accepted and not yet
                          answered completes with SLVERR; a COEF write among them may or may
                          not have changed its word. No new transfer is accepted until 4 core
                          cycles after ``core_rst_n`` rises.
``axi_rst_n`` alone       Clears the slave: no response is pending after it, and READY
                          outputs are low until 2 axi cycles after ``axi_rst_n`` rises. A
                          transfer already passed to the core completes there, and its
                          response is not given. Core registers and traffic are unchanged.
Both                      The effects of both. Coefficient memories keep their contents.
========================= ===================================================================

AWREADY, WREADY and ARREADY are low while either domain is in reset. A
transfer can still be accepted on the core edge at which the core reset
takes effect, and it then completes with SLVERR. No channel word is
accepted while the core domain is in reset.

4.5 Integration limits
----------------------

The two clock pins must arrive with at most 100 ps of skew in either
direction at the block's edge. The block's timing includes that skew
between the two clocks.
