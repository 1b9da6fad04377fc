..
   ===========================================================================
   q02_quadrant_cts.rst : partition clock tree and first global route
   ===========================================================================

=================================================
Run q02: tcc_quadrant clock tree and global route
=================================================

The partition of run q01 through the clock tree and into global route,
with the files of commit ec78b7d. Command ``make quadrant-route`` with 8
threads, 3 min 43 s (clock tree 1 min 34 s, global route 2 min 06 s). The
run stopped at global route, so no routed database exists.

Clock tree
==========

The tree keeps the fanout limit of 8 and routes on Metal4 and Metal5.
After the tree each memory's clock pin is moved up its buffer chain until
it leads the registers that capture its read data by about 0.5 ns, and
the buffers that this leaves without load are removed.

======= ========================= =========================== ==========
Lane    Memory clock arrival (ns) Read registers arrival (ns) Lead (ns)
======= ========================= =========================== ==========
0       1.488 (was 2.086)         1.979                       0.491
1       1.487 (was 2.143)         2.023                       0.536
2       1.546 (was 2.075)         2.053                       0.507
3       1.569 (was 2.063)         2.100                       0.531
======= ========================= =========================== ==========

Timing was read with the project SDC, one corner per session, propagated
clocks and placement parasitics.

============================ ============== ========== ===========
Stage                        Setup, slow    Hold, slow Hold, fast
============================ ============== ========== ===========
Placed (q01, ideal clocks)   +0.881         +0.001     0.000
Tree, before the lead        +0.46          -0.23      not read
Tree, with lead and repair   +1.052         +0.146     +0.040
============================ ============== ========== ===========

Shift mode had +20.4 ns of setup slack. Repair after the tree added 138
hold buffers. Cells rose to 22,733 and utilization to 56.7%.

Global route
============

Global route ended with congestion:

.. code-block:: text

   [WARNING GRT-0116] Global routing finished with congestion
   Total overflow 3423 (Metal2 1264, Metal3 774, Metal4 1281, Metal5 104)

Every overflowing cell of the route grid lies over or beside the memory
column. Nets between one channel and another region of the column run
straight over a memory, where Metal2 to Metal4 have no capacity. Among
them are the coefficient write data and strobes, which reach the memory
registers of all four lanes, scan links, and clock branches, including
the shared memory clock nets that the lead created for memory pairs 0 and
1 and 2 and 3. Each 50 um channel also has 158 to 175 nets leaving by its
east end against about 110 to 150 horizontal tracks. The reserved-track
keep-out on Metal5 closes both neighbours of each reserved track, so half
of the Metal5 tracks are lost.

Experiments on the clock tree database in scratch sessions did not reach
zero: more iterations (best 1,335), lower layer adjustments (1,011), and
channels of 100 um (910). Buffers at each channel's east end made it
worse.

Next
====

The floorplan must give crossing nets a path past the column, keep only
each lane's memory registers in its channel, stitch scan chains without
crossing a memory, keep clock branches within one channel, and take the
Metal5 keep-out from the kit's spacing rule.

Not checked
===========

Detailed route, antennas, fill, GDS, the routed views, the rule report
and every layout and timing check of the sign-off run: all need a routed
database.
