..
   ===========================================================================
   s05_chain_room_clean_run.rst : clean make signoff of e171609
   ===========================================================================

=========================================================
Runs q23 and t25: make signoff at e171609, and t25's ECO
=========================================================

``make signoff RECORD=1 FLOW_THREADS=8`` ran as one command on a clean
clone of commit e171609 (chain room for the balance trim, record c07) in
the project's own checkout path. The partition q23 was signed off again
(SIGNOFF PASS, 29 passed; setup +0.281 ns, hold +0.042 ns, the figures of
q21 and q22). The top t25 stopped in its ECO round after 68 minutes:

.. code-block:: text

   balance: axi_clk less core_clk -0.201 ns fast, -0.290 ns slow
   balance: axi_clk_delay_13734 sg13g2_buf_2 -> sg13g2_dlygate4sd2_1, -0.119 ns fast, -0.099 ns slow
   balance: axi_clk_delay_23735 sg13g2_buf_2 -> sg13g2_dlygate4sd2_1, -0.043 ns fast, +0.078 ns slow
   balance: axi_clk_delay_03733 sg13g2_buf_4 -> sg13g2_buf_8, -0.052 ns fast, +0.048 ns slow
   eco: before setup -0.105 ns, hold -0.035 ns, slew violators 0, capacitance violators 0
   eco: 28 new, resized, moved or rewired cells; wires of 65 nets removed
   eco: 512 trunks held, 1606 of their pins taken off
   eco: wires of 22875 nets removed, the top is routed again
   Error: eco.tcl, 288 eco: the database has unrouted nets after the ECO

Commit e171609 had also started the round's incremental global route
ahead of the trim. In t24 (record c07), with that order, three of the
four chain nets that the trim changed had no global route at the end of
the round; the round did not write its database, so the unrouted nets of
t25 were not listed. Commit ba9e598 started the incremental route after
the trim again, as through t22, and kept the chain room. t25b is t25's
ECO round again with ba9e598's order, from t25's routed database (12
threads): it stopped the same way.

.. code-block:: text

   eco: wires of 22875 nets removed, the top is routed again
   eco: 512 trunks released to plain wires
   Error: eco.tcl, 289 eco: the database has unrouted nets after the ECO

So the order is not the cause; the chain room is. Without it (t22) the
resized chain cells moved, and the round's incremental global route
routed the nets of cells that moved; with it they stay in place, are
only resized, and their nets, which had lost their guides when the trunk
step held them, get no global route. The chain room is taken out again
(back to the flow of f2d5769, whose clean run is record s04), until the
round gives those nets a route of their own: guides over their pins'
box routed them in t24's trunk session (record c07), and t25c tried the
same in the round's single session.

t25c is t25's ECO round and final stage with e171609's chain room,
ba9e598's order, and guides over their pins' box for the changed nets that
have none (a trial in the clean run's clone, 12 threads, not committed).
The round named all four chain nets, routed every net, and the final
stage ended:

.. code-block:: text

   eco: axi_clk_delayed_13731 has no global route, guided over its pins
   eco: axi_clk_delayed_03730 has no global route, guided over its pins
   eco: axi_clk_delayed_23732 has no global route, guided over its pins
   eco: axi_clk_delayed_33733 has no global route, guided over its pins
   eco: 0 nets over the antenna ratio after 1 repair rounds
   flow's final report: worst slack max 0.18
   rule_report: 14 exceptions in hoheria_tcc
   balance (the flow's extraction, which matched sign-off's on t22): -0.052 ns fast, +0.056 ns slow

The balance then lies within the specification's 100 ps at both corners,
as the trim had measured it (-0.052 and +0.048 ns). Sign-off did not run
on t25c, and its 14 rule-report pieces are again on the chain nets that
the round routes with the other nets. Next: commit the chain room with
the box guides, and route the changed chain nets alone ahead of the
others.
