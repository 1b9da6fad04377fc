..
   ===========================================================================
   b02_mutants.rst : mutant check at both levels
   ===========================================================================

===============================
Run b02: mutants at both levels
===============================

``make mutants`` (``signoff run --only mutants`` at both levels, 4
threads) on the bench of commit 200f9ad. Three faults were found and
mended on the way, two in the bench and one in what the partition's
configuration gave the check.

Clean run failing
=================

The first mutant run stopped before drawing:

.. code-block:: text

   error run: with no mutant on, run test=workload,seed=1 of hoheria_tcc_tb
   does not pass on the RTL as Yosys reads it: BENCH FAIL, after:
   ERROR (core edge 653): AXI transfer (write 10028, read 00000) timed out

In the flattened netlist every AXI write timed out while reads worked.
Yosys pulls ``s_axi_awvalid & s_axi_wvalid`` out into a gate of its own.
The bench writes those inputs from class methods, and Verilator 5.046
does not count such a write as a run-time write, so the gate was computed
once at start-up and never again. The same netlist passed when built with
``--public-flat-rw``, and a 40-line reproducer showed the same fault. The
bench's AXI inputs are now marked ``/*verilator public*/``. The
synthesized netlist of the top, simulated with the partition's RTL in
place of its black box, then passed all nine runs as well.

Slot 2 never driven
===================

The survivor "slot 2 uses the slot 0 gain" led to a bench fault. The
traffic driver popped its queue inside a conditional expression, which
Verilator evaluates before the size test, so every queued crossing had an
idle word in slot 2. Run b01 therefore never checked slot 2 arithmetic.
The driver now reads the head of the queue and deletes it, and slot 2
cells appear in the frames and match the model.

Partition runs
==============

The partition's configuration named only the workload run, so its
mutants met 21 of 30. It now names all nine runs of the top's bench.

Results
=======

The figures below are from the sign-off reports of the two levels, run
by ``.ci/run`` on a clean checkout of commit 200f9ad.

============== ============================ ===========================
Level          Main draw (bar 85%)          Control draw (bar 70%)
============== ============================ ===========================
tcc_quadrant   28 of 30 (93%)               18 of 20 (90%)
hoheria_tcc    28 of 30 (93%)               18 of 20 (90%)
============== ============================ ===========================

Survivors at the top and why no test catches them:

- ``tcc_lane.sv:300``, ``difference[3]`` stuck at 1 in the upper clamp
  test. Equivalent: negative values take the lower clamp first, and all
  16,384 values of the 14-bit difference give the same result. The proof
  did not finish in the check's time.
- ``tcc_regfile.sv:83``, ``state == IDLE`` stuck at 1. A new request can
  reach the register file only after an aborted access has ended, because
  an AXI reset of the minimum length lasts longer than the partition's
  round trip. The bench sweeps that case and saw no overlap.
- ``tcc_clock_gate.sv:15``, ``scan_en`` stuck at 0 in the test enable.
  It shows only with ``scan_en`` at 1 and ``test_mode`` at 0, which is not
  a mode of the block.
- ``tcc_lane.sv:119``, memory read enable forced on during a coefficient
  write. The memory then writes through to its output, but every later
  use reloads the output first.

Not checked
===========

Coverage was not measured. The gate-level runs above used the flow's
synthesized netlist with cell models from the typical Liberty, not the
sign-off check's gate-level simulation.
