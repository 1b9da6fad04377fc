..
   ===========================================================================
   b04_run_fall_axi_reset.rst : bench runs run_fall and axi_reset_ready
   ===========================================================================

==================================================
Run b04: RUN falling in a crossing, and AXI reset
==================================================

Two faults lost or corrupted data at the block's ports, and commit d87797d
mends both. Each got a bench run that fails on the RTL of commit 34171ac
and passes on d87797d, at both levels. The reference model's framing
follows interface section 2.1 as it now reads.

Faults
======

A marked valid word sampled while RUN is 0 in slot 1 or 2 of a crossing
that started with RUN at 1 restarted the partition's slot count. The new
crossing was not counted, so the rest of the old one was dropped and its
frame was sent without the cells of the later slots (cells 2, 5, 8 and
11 when the word was in slot 2). The start condition of the slot count
now ignores such a word.

The AXI slave took address, data and strobes from the bus at the edge
after READY rose, without checking VALID. A master being reset drops
VALID at once, while the slave's own reset takes effect two axi edges
later, so whatever the bus then carried was written. The slave now
returns to IDLE without a request when VALID is low at that edge, for
writes and for reads.

Runs
====

``run_fall`` (seed 13) writes CTRL = 0 while crossings arrive every three
cycles on all four quadrants, with the marked word in slot 1 or slot 2,
from all quadrants or from one of quadrants 1 to 3, over 14 phases each.
Where RUN may be seen either way, the bench accepts both outcomes. The
bench also requires at least one round in which a crossing runs to its
end and one in which a single quadrant's marked word meets RUN at 0.

``axi_reset_ready`` (seed 14) presents a write to GAIN, asserts
``axi_rst_n`` between the edge that raises READY and the next, drops VALID
and leaves another write (WINDOW, another GAIN, CTRL = 0) or a read on the
bus. It then reads back the other register, the GAIN word (old or new
accepted), CTRL, WINDOW and STATUS.

On the RTL of 34171ac, ``signoff run --only lock,design,bench`` of the
top:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 18 s
     fail run/test=run_fall,seed=13: BENCH FAIL, after: ERROR (core edge 2895): frame at edge 2895 for the crossing at edge 2863 differs from the model
     fail run/test=axi_reset_ready,seed=14: BENCH FAIL, after: ERROR (core edge 2713): read of 00008 returned 03ff0005, expected 033f0070 (mask ffffffff)

In the first, the frame sent lacked the marked word's slot:

.. code-block:: text

   got      count 4 | cell 6 sum 1096 time 434 | cell 3 sum 1095 time 525 | cell 0 sum 1090 time 248 | cell 9 sum 1051 time 686
   expected count 4 | cell 5 sum 1378 time 542 | cell 1 sum 1354 time 237 | cell 4 sum 1353 time 343 | cell 8 sum 1341 time 601

On d87797d both levels pass (partition 15 of 15 items, top 16 of 16),
and both runs pass at LANES = 3 and 5 on two seeds each. On 25 seeds of
each run the old RTL failed every time and the mended one passed.

Mutants
=======

The top's mutant draw on d87797d passes (all 93.3%, control 95%). Its
three survivors are those of run b03 (17, 33, 94). A mutant that drops
the VALID check of the write is caught by ``axi_reset_ready``. Mutants
made by hand in a scratch copy gave these results:

============================================ ======================================
Mutant                                       Result
============================================ ======================================
VALID check of the write removed             caught by ``axi_reset_ready``
RUN term removed from the slot count's start caught by ``markers`` and ``run_fall``
One term dropped from the open-crossing test survives; changes only how a crossing
                                             that was never counted is tracked
Only AWVALID, or only WVALID, checked        survives; needs a master that drops
                                             one VALID alone, which AXI forbids
VALID check of the read removed              survives; a read has no effect that
                                             the ports can see
============================================ ======================================

The three survivors on the slot count and the read were reasoned
equivalent at the ports and were not proved.

Weaknesses
==========

- Where RUN may be seen either way over the five edges that section 2.1
  allows, the bench accepts either outcome at each edge.
- For a marker that differed where RUN may be either, MARKER_ERR and the
  frame are judged separately, not against each other.
- The bench follows one unresolved RUN fall at a time and stops with an
  error at a second. No run makes one.
- Both bench lists now hold 12 runs, the design check's limit.
