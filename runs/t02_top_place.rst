..
   ===========================================================================
   t02_top_place.rst : top level through placement
   ===========================================================================

======================================
Run t02: hoheria_tcc through placement
======================================

The top level with four copies of the partition, placed from the
partition's abstract of run q01 (LEF and Liberty written from its placed
database, one corner per session). Commit df97fa5, ``make top-place
top-check`` with 4 threads, 6 min 32 s.

Cause of the rerun
==================

Run t01 placed the same design with ``test_mode`` left free in the flow's
own constraints. Its worst paths all started at ``test_mode`` and ran
through the reset synchronizers' test bypass to every reset pin, with
-0.88 ns on ``core_clk`` and -0.90 ns on ``axi_clk``, and repair left a
string of 25 buffers in the core reset synchronizer:

.. code-block:: text

   test_mode -> u_core_reset bypass -> reset buffers -> u_quadrant3/rst_sync_n   -0.882
   test_mode -> reset bypass -> u_axil_slave/s_axi_rdata[31] (axi_clk)          -0.90

``test_mode`` is static, and the bypass is used only in shift, where both
resets are held inactive. The flow now holds ``test_mode`` at 0 and leaves
only ``scan_en`` free, so that shift paths still get hold repair.

Figures
=======

The figures below were read with ``scripts/placed_timing.tcl`` on the
placed database, in mode func.

================================ ====================================
Figure                           Value
================================ ====================================
Logic cells at first synthesis   16,260 (17,355 with 1,095 buffers)
Placed cells                     19,631 and four partitions
Die                              3,935.52 x 1,549.80 um
Partition pitch and channel      984.00 um (75 x 13.12 um), 26.88 um
Strip                            45 rows, 170.1 um
Setup, slow / fast               -0.023 / +2.254 ns
Hold, slow / fast                +0.193 / +0.047 ns
Flow-mode WNS after repair       +0.041 ns (scan_en to partition pins)
================================ ====================================

The worst func path at the slow corner is in the ranking:

.. code-block:: text

   u_rank/gen_entry[3].row[5] -> u_rank/entry_sum_e[60]/D    -0.02 (VIOLATED)
   u_axil_slave s_axi_rdata (axi_clk), worst                  +1.30
   u_core_reset/delayed[2] -> u_divider1 recovery            +2.27

The floorplan check passed (partitions in quadrant order, unrotated, on
the reserved TopMetal1 period, channels of 26.88 um, pins on their
edges). The core reset tree is built of ``sg13g2_buf_1`` fanout buffers
with slews up to 1.16 ns, which the clock tree stage must rebuild.

Not checked
===========

All top timing rests on the partition's placed abstract with ideal
clocks. Hold at the top against the partitions' real insertion delay, the
rule report and IR drop were not run.

.. image:: pictures/t02_hoheria_tcc_place.png
