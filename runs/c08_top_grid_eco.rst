..
   ===========================================================================
   c08_top_grid_eco.rst : top grid, changed-net ECO route, swap trim
   ===========================================================================

=====================================================================
Runs t26 and t27: the top on the partitions' grid, swap-only balance
=====================================================================

The clean run of record s04 left the top with three misses: setup
-0.102 ns on ``u_rank/not_lower[54]``, 10 rule-report pieces on the four
``axi_clk`` chain nets that the ECO round's balance trim changed, and a
clock balance of +0.130 ns at the slow corner. This record follows each
to its cause and shows the fixes of commits 1139221 and 4dccca2. t26 and
t27 ran in work trees of their own from q22's partition (record s04), t26
on 8 threads from the top's floorplan, with the chain of trim cells
alone, and t27 on 6 threads from synthesis with the flow of commit
4dccca2. Both were signed off at the top only, without the partition's
sign-off in their folders: t26 by a whole run that was stopped in its
DRC, t27 by ``--only parasitics,slack``.

.. image:: pictures/t26_hoheria_tcc_route.png

Partition pins off the top's tracks
===================================

The partitions stand at x = 13.12 um plus multiples of the 1,023.36 um
pitch, on the reserved TopMetal1 period, and their columns are 0.16 um off
the top's 0.48 um grid. The round's detailed route of the changed nets
refused the stored wires at those pins (DRT-1010), and the round routed
all 22,850 nets of t22 again, which lost the repair's margin: the round's
own extraction read +0.10 ns on the ``u_rank`` path after repair, and
sign-off read -0.102 ns on the rerouted top.

The floorplan now shifts the top's rows and its Metal1 to Metal5 tracks
by the partitions' offset (``make_level_tracks`` with an x shift,
``initialize_floorplan``'s rows made again at the shifted origin), and
TopMetal1 keeps its period. The stage stops on any port or partition pin
off its layer's tracks (``off_track_pins``). On t22's floorplan that check
finds 888 such pins; on t26's none. ``make top-floorplan-negative`` moves
one port and one partition 0.16 um and finds both:

.. code-block:: text

   track negative: floorplan clean
   track negative: port axi_clk moved, found {axi_clk Metal5 0.160}
   track negative: u_quadrant0 moved, 222 of its pins found off their tracks
   track negative: both moved inputs were found

The round's extraction moved to a session of its own (eco_extract.tcl),
because extraction drops the router's minimum-area patches from the wires
of the database it runs on, and the round now routes only its changed
nets, with the trunks held as before. t26's round:

.. code-block:: text

   eco: before setup -0.027 ns, hold -0.245 ns, slew violators 0, capacitance violators 0
   eco: 183 new, resized, moved or rewired cells; wires of 350 nets removed
   eco: 550 trunks held, 1690 of their pins taken off
   [INFO DRT-0199]   Number of violations = 0.
   eco: the 350 changed nets routed, every other wire kept

Its detailed route took 2 minutes 12 seconds, against 7 minutes 50 for
t22's full reroute, and met no DRT-1010.

Balance trim that changes no wire
=================================

The trim now swaps chain cells only between ``sg13g2_dlygate4sd1_1`` and
``sg13g2_dlygate4sd2_1``, which share their 3.84 um footprint and pin
places; ``balance::check_footprint`` stops the trim on masters that do
not. A swapped cell keeps its place and every wire of the chain, so the
round counts no chain net as changed, and the trunks stay on Metal4 and
Metal5. t26's chain was made of those two masters alone (17 delay cells
behind an ``sg13g2_buf_4``):

.. code-block:: text

   balance: axi_clk less core_clk -0.004 ns fast, +0.313 ns slow
   balance: axi_clk_delay_23759 sg13g2_dlygate4sd2_1 -> sg13g2_dlygate4sd1_1, -0.042 ns fast, +0.234 ns slow
   balance: axi_clk_delay_43761 sg13g2_dlygate4sd2_1 -> sg13g2_dlygate4sd1_1, -0.080 ns fast, +0.155 ns slow
   balance: axi_clk_delay_63763 sg13g2_dlygate4sd2_1 -> sg13g2_dlygate4sd1_1, -0.118 ns fast, +0.076 ns slow

A swap moves the two corners by 0.038 and 0.079 ns together, and the
chain's delay grows from fast to slow more steeply than the ``core_clk``
registers' arrival, so that no number of swaps brings both corners within
0.1 ns of t26's starting point. The chain therefore returns to a bulk of
``sg13g2_dlygate4sd3_1`` (2.3 times from fast to slow, against 2.2 for
``core_clk``) with a trim section of four cells of each swap master, and
the tree stage's targets are t26's difference between its estimate and
the routed top (+0.193 ns fast, +0.358 ns slow). t27's tree stage built
three bulk cells behind eight trim cells (one swapped there), and its
round swapped one more:

.. code-block:: text

   clock: 12 cells in the axi_clk chain (3 sg13g2_dlygate4sd1_1, 5 sg13g2_dlygate4sd2_1, 3 sg13g2_dlygate4sd3_1, 1 swapped by the trim), axi_clk less core_clk +0.108 ns fast, +0.436 ns slow in this estimate, against +0.193 and +0.358
   balance: axi_clk less core_clk -0.112 ns fast, -0.039 ns slow
   balance: axi_clk_delay_33760 sg13g2_dlygate4sd1_1 -> sg13g2_dlygate4sd2_1, -0.074 ns fast, +0.040 ns slow
   eco: 1 chain cells swapped, axi_clk less core_clk -0.074 ns fast, +0.040 ns slow

The level figures on sign-off's parasitics of t27 read the same:

.. code-block:: text

   axi_clk - core_clk         0.040  |+0.040| ns at crossing registers at most 0.10  pass
   axi_clk - core_clk         0.073  |-0.073| ns at crossing registers at most 0.10  pass

The trim's prediction and sign-off's figure agree within 1 ps at both
corners, where t22's differed by 98 ps at the slow corner. The tree
stage's estimate still moved differently to the routed top in t27 than in
t26 (-0.220 and -0.475 ns against -0.193 and -0.358 ns), and the trim
section's range of four swaps each way (about 0.15 ns fast and 0.32 ns
slow) is what absorbs that.

Setup margin of the ranking
===========================

The ten worst setup endpoints at the slow corner in mode func, from
sign-off's own timing of t22 and t26:

.. code-block:: text

   t22                                                          t26
   -0.102 u_rank/not_lower[54] <- u_window/crossing_sum_e[164]   +0.204 u_rank/not_lower[54] <- u_window/crossing_sum_e[164]
   -0.003 u_core_reset/_07_/A <- core_rst_n                      +0.405 u_rank/not_lower[55] <- u_window/crossing_sum_e[99]
   +0.102 u_rank/not_lower[45] <- u_window/crossing_sum_e[82]    +0.441 u_quadrant2/rst_sync_n <- u_core_reset/delayed[2]
   +0.268 u_quadrant2/rst_sync_n <- u_core_reset/delayed[2]      +0.443 u_quadrant3/rst_sync_n <- u_core_reset/delayed[2]
   +0.336 u_rank/not_lower[52] <- u_window/crossing_sum_e[99]    +0.528 u_rank/not_lower[52] <- u_window/crossing_sum_e[99]
   +0.357 u_rank/not_lower[55] <- u_window/crossing_sum_e[99]    +0.539 u_rank/entry_sum_e[8] <- u_rank/gen_entry[0].row[5]
   +0.431 u_rank/not_lower[56] <- u_window/crossing_sum_e[114]   +0.554 u_rank/not_lower[36] <- u_window/crossing_sum_e[164]
   +0.466 u_quadrant0/rst_sync_n <- u_core_reset/delayed[2]      +0.560 u_rank/not_lower[51] <- u_window/crossing_sum_e[114]
   +0.515 u_rank/not_lower[49] <- u_window/crossing_sum_e[82]    +0.569 u_rank/not_lower[45] <- u_window/crossing_sum_e[81]
   +0.517 u_rank/not_lower[51] <- u_window/crossing_sum_e[114]   +0.646 u_rank/not_lower[49] <- u_window/crossing_sum_e[81]

The path into ``not_lower[54]`` still carries its three loads of cause,
which the flow does not yet fix ahead of routing:

- a hold delay cell (``sg13g2_dlygate4sd3_1``, 0.62 ns at the slow
  corner) at the output of ``crossing_sum_e[164]``, ahead of all its
  loads. It serves a hold miss of about 0.5 ns at the fast corner into
  ``u_rank``'s copy registers (``cell_sum_e``) and their scan hops, whose
  gated clock (``u_rank/entry_gclk``) arrives 0.6 ns after the
  ``core_clk`` registers' at the fast corner. A trial that gave every scan
  hop into another clock branch a buffer of its own (1,147 buffers)
  left the delay cell where it was after the tree, because the functional
  copy misses hold too, and is not kept;
- the comparator's last gate, ``sg13g2_nand3_1``, 410 um from the
  register it feeds (115 fF at sign-off, 82 fF in the flow's estimate
  after the tree). Buffering every wire over 300 um at placement
  (``repair_design -max_wire_length 300``) took 2,845 more buffers and
  the worst slack at the start of the repair after placement from -0.87
  to -5.46 ns, and is not kept;
- the flow's estimate ahead of routing read wire capacitance 25% under
  sign-off's (0.173 fF per um against a median of 0.22 fF per um on 838
  two-pin nets over 100 um in t22). The estimates now scale the wire
  capacitance by 1.12 and 0.88 per corner as sign-off does, which takes
  about half of that difference.

With the changed-net route the round keeps what its repair gained, and
the path signs off with 0.204 ns of margin in t26 and 0.557 ns in t27,
where the worst endpoint is ``u_rank/entry_time[7]`` at +0.386 ns. Its
estimate after the tree still reads +1.07 ns, so the flow reaches
detailed routing believing in more margin than it has, and item 3 of the
plan (the margin fixed ahead of routing) is not done.

Figures
=======

================================== ================= ================= =================
Figure                              t22 (record s04)  t26               t27
================================== ================= ================= =================
Setup / hold, sign-off (ns)         -0.102 / +0.020   +0.204 / +0.053   +0.386 / +0.060
Rule report exceptions              10                0                 0
Pins off the top's tracks           888               0                 0
Nets routed again by the ECO round  22,850            350               144
ECO detailed route (min:s)          7:50              2:12              3:40
Balance fast / slow, ECO trim (ns)  -0.064 / +0.032   -0.118 / +0.076   -0.074 / +0.040
Balance fast / slow, sign-off (ns)  -0.036 / +0.130   not measured      -0.073 / +0.040
================================== ================= ================= =================

t26's whole sign-off passed every check that had ended but LVS, which
stopped on the partition (``nothing shows that this macro is clean``),
and it was stopped in its DRC, which, with no partition sign-off in its
folder, checked inside the partition and listed 8,192 off-grid Metal1 pin
points of the memories. A clean run signs the partition off first, so
neither applies there.

The scan-hop buffers and the 300 um wire limit named above were tried on
the shifted floorplan, the first through the tree and the second through
placement, and taken out.
