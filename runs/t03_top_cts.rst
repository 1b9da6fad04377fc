..
   ===========================================================================
   t03_top_cts.rst : top on the routed partition, clock tree and global route
   ===========================================================================

================================================
Run t03: hoheria_tcc clock tree and global route
================================================

The top with the files of commit f1801dd, placed on the routed views of
run q03 (LEF, and Liberty of each corner written in a session of its
own), through the clock tree and into global route. Command
``make top-final`` with 8 threads. Synthesis, floorplan, placement and
the tree took about 35 minutes. Global route then ran for about two hours
and twenty minutes in its extra iterations against overflow without
ending and was stopped by hand, so no routed database exists.

Clock tree
==========

The tree builder read the partition's insertion delay from its timing
view (clock tree path arcs of 1.18 ns minimum and 2.04 ns maximum at the
slow corner) and delayed the top's ``core_clk`` registers to match it.
The ``axi_clk`` tree has no such load and stayed short. Both clocks come
from one source with aligned edges, so every crossing between them
gained about 2 ns of skew. Repair after the tree found 777 hold misses
on ``u_regfile``, which takes its write data from the AXI slave, and
inserted 989 hold buffers.

.. code-block:: text

   Iteration | Resized | Buffers | ... |   WNS   |   TNS   | Endpoint
         780 |       0 |     862 | ... |  -1.544 | -37.502 | u_regfile/cfg_wdata[13]$_DFFE_PN0P_/D
       final |       0 |     989 | ... |   0.050 |   0.000 | u_formatter/ser_frame[58]$_DFF_PN0_/SCD
   worst slack max -1.67
   tns max -84.24

Setup fell from -0.827 ns (scan enable into ``u_quadrant3``, with the
enable free at 120 MHz in the flow's constraints) to -1.67 ns once the
hold buffers were in.

Global route
============

.. code-block:: text

   Metal2     Vertical       252948         83651          66.93%
   Metal3     Horizontal     314993        150192          52.32%
   Metal4     Vertical       253511        202953          19.94%
   Metal5     Horizontal     310851        255208          17.90%
   TopMetal1    Vertical        21056         14882          29.32%
   [INFO GRT-0101] Running extra iterations to remove overflow.

The partitions fill the die except for the strip along the north edge, a
few rows along the south edge and the 26.88 um channels between them (see
the picture). The strip's 21,943 cells, with the 989 hold buffers and 908
antenna diodes at the partition pins, route on Metal2 and Metal3 that the
layer adjustments cut by two thirds and one half.

Results
=======

The table below compares the figures with the placed top of run t02.

============================ =========== ===========================
Item                         t02         t03
============================ =========== ===========================
Setup, flow estimate (ns)    -0.023      -1.67 (after the tree)
Hold, flow estimate (ns)     +0.047      +0.05 (after 989 buffers)
Cells                        19,631      21,943
Global route                 not run     no end after 2 h 20 min
============================ =========== ===========================

Next
====

The ``axi_clk`` tree must be delayed at its root by the ``core_clk``
tree's insertion, so that the crossing keeps the 100 ps skew of the
interface, before hold repair. The scan enable paths need the shift
frequency in the flow's constraints. The strip's layer adjustments and
height are to be judged on the congestion map once the hold buffers are
gone.

Not checked
===========

Detailed route, GDS, the top's sign-off run, flat timing and the top's
scan flush on a final netlist: none of them could run without a routed
top.

.. image:: pictures/t03_hoheria_tcc_cts.png
