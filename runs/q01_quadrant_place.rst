..
   ===========================================================================
   q01_quadrant_place.rst : first placement of the partition
   ===========================================================================

=======================================
Run q01: tcc_quadrant through placement
=======================================

The first synthesis and placement of the partition at ``LANES`` = 4, with
scan flip-flops, clock gates, 5% derates and 250 ps setup uncertainty.
RTL and flow as at commit be3a3f3 (the partition's files are unchanged
since). Command: ``make ci-quadrant`` from an empty build folder, 8 threads,
6 min 58 s.

Attempts
========

Three attempts came before the clean one. Each is listed with its cause
and the fix that followed.

=========== ========================================================= =================================================
Attempt     Failure                                                   Fix
=========== ========================================================= =================================================
1           ``STA-0340`` at timing repair: ``3_place.sdc`` not        the make fragment writes the SDC ahead of the
            written yet                                               repair stage
2           4,146 supply pins of repair buffers on no net; the        ``global_connect`` after repair; the chain trace
            chain trace stopped at repair buffers                     follows buffers
3, 4        none                                                      (4 is the clean rebuild that CI repeats)
=========== ========================================================= =================================================

Figures
=======

The figures below are from attempt 4, read from ``3_place.odb`` with
placement parasitics and ideal clocks in mode func.

================================ ==================
Figure                           Value
================================ ==================
Logic cells at first synthesis   19,142 (20,104 with 962 buffers)
Placed cells                     21,522 and 4 memories
Utilization                      53.4% (52.0% at floorplan)
Outline                          955.68 x 1,330.56 um (aspect 1.394)
Scan chains                      1,394 and 1,395 flip-flops
Setup slack, slow corner         +0.881 ns, TNS 0
Hold slack, slow and fast        +0.001 ns and 0.000 ns
Hold buffers at placement        253 (memory A_DIN, fast corner)
================================ ==================

The worst func paths at the slow corner were:

.. code-block:: text

   RM A_CLK -> A_DOUT[15] (6.81 ns) -> g_lane[1] coef_word[15]/D    +0.881 ns
   g_lane[1] coef_word[22] -> c2_high[14] (Horner step 1)            +1.988 ns
   rst_sync_n recovery                                               +1.99 ns
   RM A_ADDR setup                                                   +7.23 ns

The memory read is the binding path, as planned. The address setup
leaves room for the planned early memory clock.

Checks
======

``quadrant-check`` passed in both modes (``check_setup`` clean, macros
legal, every supply pin on a net) and the floorplan check passed: memories
R0 on the west edge with pin channels of 206.2, 48.9, 50.6 and 50.6 um,
pins on their sides in the committed order, padding kept by all 19,824
neighbours of padded cells, no supply shape on a reserved track.
``signoff run --early`` gave SIGNOFF PARTIAL with lock, sdc, constrained
and exceptions passing.

The floorplan check failed as it should on a copy of the database with
the die widened by 300 um (aspect 1.061) and on a missing database. The
placement check failed on an SDC that names a port that does not exist.

Not checked
===========

Hold was repaired with ideal clocks, so the 253 buffers may not all be
needed once the tree exists. Timing across the partition's ports rests
on its own budgets only.

.. image:: pictures/q01_tcc_quadrant_place.png
