..
   ===========================================================================
   t04_top_axi_balance.rst : top with axi_clk balanced to core_clk
   ===========================================================================

======================================================
Run t04: hoheria_tcc with axi_clk balanced to core_clk
======================================================

The top of run t03 from its placed database, with the ``axi_clk`` root
delayed after the tree (flow/hoheria_tcc/clock.tcl of the commit that
adds this record). Command ``make top-final`` with 6 threads. The tree
and its repair took about 8 minutes. Global route again ran into its
extra iterations against overflow and had not ended when the session's
work was landed, so the run was stopped and no routed database exists.

Clock tree
==========

Buffers are put at the ``axi_clk`` root, one at a time, until the mean
arrival at the ``axi_clk`` registers is within 50 ps of the ``core_clk``
registers'. The tree builder had put the ``core_clk`` registers about
3.8 ns after the clock pin, to match the partitions' own insertion.

.. code-block:: text

   clock: 26 buffers at the axi_clk root, axi_clk registers at 3.797 ns, core_clk registers at 3.755 ns
   [INFO RSZ-0046] Found 737 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 633 hold buffers.
   worst slack max -0.83
   worst slack min 0.04

The hold misses at the crossing are gone. The 737 that remain start at
-0.31 ns inside ``core_clk`` (``u_divider1`` shift and data inputs), so
the top's own tree has that much skew between its registers.

============================== ================ ================
Item                           t03              t04
============================== ================ ================
axi_clk against core_clk       about -2 ns      +0.042 ns
Hold endpoints after the tree  777              737 (from -0.31)
Hold buffers                   989              633
Setup after repair, flow       -1.67            -0.83
Setup TNS after repair, flow   -84.24           -3.03
============================== ================ ================

The worst setup path is the scan enable into ``u_quadrant3``, which the
flow's constraints time at 120 MHz.

Global route
============

The congestion reports of the extra iterations place the overflow first
in the strip and then over the partitions, where no layer has horizontal
capacity. The strip is 174 um high between the partitions' north edge at
1372.14 um and the core's edge, and carries all horizontal wiring of the
top's 22,000 cells.

.. code-block:: text

   report            grid cells  in the strip (horizontal)  over partitions
   congestion-5.rpt     9,619       1,600 (1,600)               8,019
   congestion-25.rpt   20,000         444 (439)                19,431

Next
====

The strip's height must come from the top's horizontal wiring as well as
its cell area, or the Metal3 adjustment of the strip must fall from 0.5.
The scan enable needs the shift frequency in the flow constraints, and
the ``core_clk`` tree of the top needs its skew read at the divider.

Not checked
===========

Detailed route, GDS, the top's sign-off run, flat timing and the top's
scan flush on a final netlist.
