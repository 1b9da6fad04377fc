..
   ===========================================================================
   t08_top_margins.rst : top margins from the sign-off of run t07
   ===========================================================================

======================================================
Run t08: top margins from sign-off, global route fails
======================================================

The top from its floorplan on the routed views of partition run q04,
with the flow of commit e987e36 (6 threads, in a work tree of its own).
The changes answer the misses of run t07's sign-off.

Cause of the hold misses
========================

Run t07 kept 0.1 ns of hold margin in repair, yet sign-off read -0.086 ns
at the fast corner on 17 paths from axi_clk to core_clk registers. The
routed database of t07 was timed again in one session with both corners
and sign-off's parasitics, which gave sign-off's slack exactly, and then
with the flow's placement estimate (the same clock wire setting as the
flow):

.. code-block:: text

   u_axil_slave/access_addr[6] to u_regfile/cfg_req[2], fast corner, hold
                      launch clock   capture clock   slack
   extracted          1.5547         1.9348          -0.0858
   placement estimate 1.5483         1.7318          +0.1542

The axi_clk side is estimated well. The core_clk tree reaches the
register 0.20 ns later once extracted, because its trunk nets detour round
the partitions on Metal4 and Metal5. Of 50 clock nets compared, the long
trunk nets came out 2.3 to 2.6 times their estimated wire capacitance
(clknet_1_0_0_core_clk 40.4 against 15.7 fF) and the leaf nets 0.6 to
1.0 times. Sign-off's port registers show the same offset: core_clk's mean
arrival lies 0.19 ns after axi_clk's at the slow corner and 0.18 ns at the
fast one, where the flow had balanced them to within 0.05 ns.

Changes
=======

============================== ================================================
Change                         Cause
============================== ================================================
axi_clk root delayed to 0.1 ns the core_clk tree extracts 0.2 ns later than
past core_clk in the estimate  its estimate
Hold margin 0.1 -> 0.25 ns     -0.086 ns on axi_clk to core_clk paths
Setup margin 0.15 -> 0.35 ns   -0.155 ns into u_rank where the flow read +0.13
Capacitance margin 30 -> 40%   336 fF against 300 fF at u_window
Slew margin 50% (all stages)   2.695 ns against 2.507 ns on partition output
                               nets with antenna diodes
============================== ================================================

Result
======

The delay chain took 28 buffers (axi_clk registers at 4.049 ns, core_clk
at 3.877 ns in the estimate). Repair after placement inserted 3,054
buffers on 754 nets with the slew margin (2,730 in t07, and 2,774 in the
next run without it), and the hold margin 4,191 hold buffers after the tree
(932 in t07, 1,653 at 0.15 ns in the next run). The first global route then ended with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          106947         44773           41.86%             0 /  1 /  2
   Metal3          193592         89446           46.20%             1 /  1 /  3
   Metal5          327854        130637           39.85%             1 /  0 / 14
   Total           907653        307089           33.83%             2 /  4 / 22
   [ERROR GRT-0116] Global routing finished with congestion.

The flow of commit db9ffa6 keeps 0.15 ns of hold margin and sets the slew
margin only for the repair after global route, where the diodes are in
place.

Run t09
=======

The same top with the flow of commit db9ffa6, on the same views. Repair
after the tree put 1,653 hold buffers, global route ended with no
overflow, and detailed route with no violation and no antenna violation
(6 threads, 54 minutes from the floorplan to the routed database). Its
repair after global route could not hold every endpoint to the 0.15 ns
margin (RSZ-0064, worst +0.014 ns at capture_sum_et[14]). It was not
signed off; run t10 signed off the same flow on the partition of run q06.
