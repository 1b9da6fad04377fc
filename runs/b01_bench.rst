..
   ===========================================================================
   b01_bench.rst : first passing bench at both levels
   ===========================================================================

=========================
Run b01: bench on the RTL
=========================

The testbench was written from the specification and the interface
document, with the reference model, and run through ``make bench``
(``signoff run --only lock,design,bench`` at both levels) at commit
ef04c1f. The partition is tested where it stands, as the four instances
of the top's bench.

Results
=======

All nine runs pass at ``hoheria_tcc``, and the partition's run passes for
all four instances. The runs and the review items they cover are listed
below.

======================= ==================================== ==========
Run                     Content                              Review
======================= ==================================== ==========
test=workload seed=1    sustained traffic, every frame        R9
test=axi seed=2         register map, SLVERR, AW with AR      R2
test=run_stop seed=3    RUN cleared in traffic, COEF access   R1
test=reset_core seed=4  core reset in traffic and transfers   R3, R12
test=reset_axi seed=5   AXI reset in traffic and transfers    R3, R12
test=reset_both seed=6  both resets                           R3
test=markers seed=7     markers early and late                R10
test=window seed=8      window writes in each cycle           R11
test=extremes seed=9    full energy and gain, ties, zeros     R5
======================= ==================================== ==========

The sign-off run printed:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 25 s
   figures: bench_channels_per_cycle=16 bench_frame_interval_cycles=3 bench_latency_cycles=32

``scripts/lanes_check.sh`` passed at ``LANES`` = 3 and 5 (lint and the
extremes, axi and a short workload run).

Failed or unchecked
===================

Before the reset delay stage was documented, reset_core and reset_both
failed on frames seen while the core was in reset, because the RTL then
held off the core reset for 4 core cycles where the interface said 2.
The interface was corrected (section 4.4), and the bench follows it.

The workloads use 1 to 4 energy segments per run, and extremes adds
segments 0 and 127, to keep the coefficient load short. A deliberate fault
that lets the AXI slave see the core reset only through the delayed path
was not caught, because it is not visible at the ports.

Mutants did not run: the mutant check's own clean run fails (see
signoff/pending).
