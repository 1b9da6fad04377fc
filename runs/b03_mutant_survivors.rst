..
   ===========================================================================
   b03_mutant_survivors.rst : surviving mutants and the bench run gates_open
   ===========================================================================

==========================================
Run b03: surviving mutants at both levels
==========================================

The whole sign-off runs of the partition (run q04) and of the top (run
t06) left eight mutants alive, four in each draw. Each was traced to the
behaviour that it changes at the block's ports. One is now caught by a new
bench run, one is equivalent to the RTL, and six remain survivors.

New bench run
=============

Mutant 34 of the partition's draw keeps one gain clock gate closed in
test mode. Section 6 of the specification makes the gain bank's clock
gates its write enable, with scan_en or test_mode as the gates' test
enable. The run ``gates_open`` (seed 10) writes one gain of a quadrant
with test_mode at 1 and scan_en at 0, so that every gain of that quadrant
is loaded, reads all twelve back, and then runs 20 crossings in
functional mode again. scan_en and test_mode are now public in the bench
for the same reason as the AXI inputs (run b02).

On a copy of the RTL with the mutation applied by hand, the run fails:

.. code-block:: text

   read of 00100 returned 00000b54, expected 00000bab

``signoff run signoff/tcc_quadrant.toml --only mutants -j 2`` on the bench
with the new run:

.. code-block:: text

   all pass 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent, 1 set aside)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   34,all,caught,"test=gates_open,seed=10", ... test_mode stuck at 0 in 'scan_en | test_mode' ...

The top's mutant check was not run again with the new bench run. Gate-level
simulation of the new run has not been run either; both come with the
next whole sign-off run.

Remaining survivors
===================

The table below lists each mutant that no bench run catches, with the
reason.

===== ============== ============================================ ===================================================
Draw  Number         Change                                       Reason
===== ============== ============================================ ===================================================
part  1              memory read enable of lane 1 stuck at 1      the memory passes the written word to its output
                                                                  during a write, and every coefficient read and
                                                                  every valid word reads again first, so no port
                                                                  sees it; the specification states no rule on reads
top   102            lane read enable kept on during a write      as mutant 1
part  96             held access fields reload every cycle        the register file holds every field until the
                                                                  acknowledge, so the top hides it; a bench of the
                                                                  partition alone could catch it
part  108, top 94    scan_en lost on one gain clock gate          differs only with scan_en at 1 and test_mode at 0,
                                                                  which is no mode of the specification
top   33             STATUS clear lasts one more cycle            visible at the ports, but the interface does not tie
                                                                  the clear to a port edge
top   17             bit 3 of the walk difference stuck at 1 in   equivalent: a value of at most 1023 cannot pass
                     the clamp compare                            1023 with bit 3 set, and a negative one takes the
                                                                  clamp to 0 first (all 16,384 values compared in a
                                                                  scratch simulation); the tool's own proof ran out
                                                                  of time
===== ============== ============================================ ===================================================
