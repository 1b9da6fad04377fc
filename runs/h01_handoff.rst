..
   ===========================================================================
   h01_handoff.rst : hand-off views of runs q09 and t15, and their check
   ===========================================================================

=================================
Run h01: hand-off views, q09, t15
=================================

`make handoff-views`, `make handoff-check` and `make handoff-negative`
(flow/handoff.mk) ran on the final databases of runs q09 and t15, with
the inputs pointed at that build by make variables, on 2 to 4 threads
beside other runs. `make handoff` itself, which builds the flow first,
has not run. The views are those of a block that is not signed off: the
rule reports inside them list 634 and 1,026 exceptions.

Views
=====

Each level gets its GDS (the top's with the four partitions merged), a
LEF abstract with antenna areas on every signal pin and the reserved
tracks cut out of its obstructions, Liberty at slow, typical and fast,
each written in a session of its own, netlists with and without supply
ports, SPEF at each corner, SDC for each mode and corner with port
budgets and clock latencies as numbers, the pin order, the rule report
and a manifest. The SDC is written for each corner as well as each mode,
because the constraints count port delays from the registers' clock
arrival, which differs by corner.

.. code-block:: text

   handoff check: PASS
   tcc_quadrant Metal5: 833 of 833 reserved channels open
   hoheria_tcc Metal5: 3332 of 3332 reserved channels open
   hoheria_tcc TopMetal1: 313 of 313 reserved channels open

The check compares every port's Liberty arc with the routed level's own
timing of the same path, at the same load and with no driving cell:

=================== ================== ===========================
Level, corner       Setup arcs, worst  Clock-to-output, worst
=================== ================== ===========================
partition slow      293, 0.000%        160, 0.079%
partition typ       293, 0.000%        160, 0.108%
partition fast      293, 0.001%        160, 0.151%
top slow            892, 0.000%        358, 0.217%
top typ             892, 0.000%        358, 0.345%
top fast            892, 0.001%        358, 0.499%
=================== ================== ===========================

The LEFs have 228 and 633 signal pins and two supply pins each, and match
their netlists. The pin order of both levels matches the committed files.

Negative run
============

Each broken copy was refused with its own message:

.. code-block:: text

   port cell_marker of tcc_quadrant.v is not a pin of tcc_quadrant.lef
   hoheria_tcc/hoheria_tcc_typ.spef is empty
   clock_to_output cell_sum_e[3] rise is 2.4259 ns in the model and 2.3116 ns in the routed level, 4.94% apart
   pin order of tcc_quadrant, edge S, differs
   hoheria_tcc_func_slow.sdc sources a file
   hoheria_tcc.lef: OBS on TopMetal1 at (2045.900 0.000 2050.820 1678.320) covers the reserved channel at x = 2048.360 um in hoheria_tcc
   .../absent/6_final.odb is missing or empty

Seen and not changed
====================

- In the merged top GDS, 52 cells that the top shares with the
  partition's GDS (vias and standard cells) hold their shapes twice. All
  partition geometry is present, and the check prints this as a note.
- The Liberty views list VDD and VSS as plain input pins.
- Port edges with no clocked path have no arc: the partition's
  ``rst_sync_n`` fall, and at the top ``test_mode``, the unused address
  bits ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``, and the constant
  response bits ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``. The unused
  address bits also have no antenna gate area.
- The Metal5 channels are cut at the minimum-width keep-out (0.31 um). A
  router that spaces a wire from an obstruction by the obstruction's own
  width may find them 0.03 um narrow. No chip-level route over the
  channels was tried.
