..
   ===========================================================================
   c07_chain_room.rst : the balance trim's moved cells, changed trunks
   ===========================================================================

==============================================================
Runs t22 (measured again) and t24: room for the chain's trims
==============================================================

Two of the top's three misses in the clean run of record s04 (t22) come
from the ECO round's balance trim. This record finds the cause of the
clock balance miss, fixes it (commit e171609, taken out again after
record s05: the resized cells' nets then had no global route), and tries routing the
trimmed chain's nets alone, which is not yet adopted. t24 ran in a work
tree of its own on 8 threads, from t22's placement and q22's partition.

Why the trim missed by 0.1 ns
=============================

The round read the balance on its own extraction at -0.198 ns fast and
-0.278 ns slow, resized three chain cells and measured +0.032 ns slow
after them; sign-off read +0.130 ns on the final database. A session
with the flow's extraction (the kit's rules file, scaled 1.12 and 0.88
as in the round) on t22's databases, measuring the mean arrivals at the
crossing registers without derates:

.. code-block:: text

   database                        axi_clk slow  core_clk slow  axi_clk fast  core_clk fast
   5_3_fillcell (before the round)    4.2774        4.5568         1.8395        2.0381
     with the round's three resizes   4.5882        4.5568         1.9734        2.0381
   6_final (after the round)          4.6833        4.5536         2.0005        2.0365
   6_final, sign-off's parasitics     axi_clk less core_clk +0.1297 slow, -0.0360 fast

The flow's extraction and sign-off's agree on the final database, and
``core_clk`` did not move: ``axi_clk`` came out 0.095 ns later at the
slow corner than the trim had measured. The trim measures each resize in
place, with the old wires; the round's legalization then moved the
resized cells, which had no room to grow:

.. code-block:: text

   cell                  before                          after
   axi_clk_delay_03733   sg13g2_buf_4 at (14.88, 1481.76)  sg13g2_buf_16 at (30.72, 1470.42)
   axi_clk_delay_23735   sg13g2_buf_2 at (5.76, 1500.66)   sg13g2_dlygate4sd1_1 at (4.80, 1549.80)

Each chain cell was given room to its right for the widest master that a
trim may give it: placement padding set by ``balance::reserve_room`` at
every stage from the tree on (setup.tcl, clock.tcl) and again after the
round's trim, sized to the widest master less the cell's own, so that a
cell and its room keep one width. t24 is t22's top from the clock tree
with it (and with the reset bound of record s04). The round's trim
resized three cells, none of which moved:

.. code-block:: text

   balance: axi_clk less core_clk -0.201 ns fast, -0.290 ns slow
   balance: axi_clk_delay_13734 sg13g2_buf_2 -> sg13g2_dlygate4sd2_1, -0.119 ns fast, -0.099 ns slow
   balance: axi_clk_delay_23735 sg13g2_buf_2 -> sg13g2_dlygate4sd2_1, -0.043 ns fast, +0.078 ns slow
   balance: axi_clk_delay_03733 sg13g2_buf_4 -> sg13g2_buf_8, -0.052 ns fast, +0.048 ns slow
   eco: before setup +0.083 ns, hold -0.035 ns
   axi_clk_delay_03733 sg13g2_buf_8 at (6.24, 1493.10), as before the round
   axi_clk_delay_13734 sg13g2_dlygate4sd2_1 at (26.40, 1489.32), as before
   axi_clk_delay_23735 sg13g2_dlygate4sd2_1 at (28.80, 1474.20), as before

t24 did not reach its final database (below), so its balance after the
round was not measured; the clean run of the next record measures the
committed flow.

The trimmed chain's nets routed alone (t23, t24; not adopted)
=============================================================

The rule report's 10 pieces in t22 are on the four chain nets that the
trim changed: the round routes them with the other nets. Routing them
alone on Metal4 and Metal5 first, as the flow's trunk step does, was
tried twice:

- t23, in the round's own session (``trunk::route`` on the four nets,
  then the full reroute): the trunk pass routed them with 0 markers, and
  the full reroute then stopped on DRT-0206 (pins of three
  ``u_axil_slave`` nets not reached), the failure that made the flow's
  trunk step a session of its own.
- t24, in sessions of their own: the round writes its database with the
  unchanged trunks held and every other wire removed; a trunk session
  routes the changed trunks; a route session takes the held trunks' pins
  off them and routes the rest. Three of the four nets had no global
  route in the written database (the round's incremental global route
  does not route a net whose guides the trunk step had removed, and
  ``write_guides`` did not list them either, even with the incremental
  route started ahead of the trim); with guides drawn over their pins'
  box, the trunk session routed all four with 0 markers. The route
  session's detailed route then stayed at 6 Metal2 shorts from its sixth
  iteration to its 39th, when the run was stopped to free the machine
  for the clean run. Its marker file had not been written, so the nets
  are not known.

Neither change was committed. Not tried: holding the changed chain nets'
old trunk routes where the resized cells' pins still meet them, or
trimming only among masters whose pins lie where the old ones did.
