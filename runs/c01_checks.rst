..
   ===========================================================================
   c01_checks.rst : coverage, four-state reset and scan flush checks
   ===========================================================================

=========================================================
Run c01: coverage, four-state reset and scan flush checks
=========================================================

The project's functional checks beside the bench, with the files of the
commit that adds this record. Each ran once on the design and once on a
broken copy.

Coverage
========

``make coverage`` runs the sign-off coverage check at both levels, over
all nine bench runs. It now runs in CI.

============== ============== ================
Level          Lines          Branches
============== ============== ================
tcc_quadrant   247 of 247     71 of 71
hoheria_tcc    587 of 587     184 of 186
============== ============== ================

The two branches not taken at the top are the ``test_mode`` arms of the
reset synchronizer, which the functional bench holds at 0.

Four-state reset simulation
===========================

``make four-state`` converts the top's RTL with Yosys and simulates it in
Icarus with every register unknown at the start. Both resets are held
for the minimum 8 core cycles, and the nine control outputs (``ser_valid``,
``ser_frame`` while not valid, and the AXI ready, valid and response
outputs) are checked from the moment both resets have taken effect for
200 idle cycles. It passes from a start with the resets released and from
one with them asserted.

.. code-block:: text

   FOUR STATE PASS start=asserted: 9 ports known in 205 checks
   FOUR STATE FAIL start=asserted: 205 unknown samples in 205 checks    (broken copy)
   four-state-negative: copy without the reset of u_axil_slave.s_axi_bvalid fails as required

Scan flush
==========

``make scan-flush`` shifts six patterns through every chain of a level's
final netlist with ``test_mode`` and ``scan_en`` at 1 and checks each
pattern whole, in order and of the same length, and the sum of the
lengths against the netlist's flip-flop count. The partition's final
netlist of run q03 passes with chains of 1,286 and 1,503. The negative
run breaks one link by inversion and skips one flip-flop in two copies,
and both fail. The top's flush ran only on the placed netlist of run t03
(chains of 1,674, 1,674 and 97 at the top, and the eight partition chains
through the four instances), since the top has no final netlist.

Weaknesses
==========

The kit's flip-flop models lose a bit behind the clock tree in Icarus
unless their output has a delay, so the flush uses a copy of the models
in the build folder with 0.1 ns on every output. A skipped flip-flop is
caught only by the count. The four-state run starts both resets together
with idle inputs, and Yosys's conversion makes its X handling more
pessimistic than the RTL's.
