..
   ===========================================================================
   c04_clock_balance.rst : axi_clk against core_clk at both corners
   ===========================================================================

=====================================================
Run c04: axi_clk against core_clk at both corners
=====================================================

The specification holds the mean clock arrival of the ``axi_clk``
registers that cross to ``core_clk`` within 100 ps of the ``core_clk``
ones, at the slow and at the fast corner (section 9.1, review finding
R13). Run t15 missed it at the fast corner. This record finds why, and
tries the fix of commit ea7f869 on run t15's databases in a work tree of
their own (flow of ea7f869, 4 threads). Its figures are not sign-off
figures; the clean run of that commit (runs q18 and t18,
s03_release.rst) is the test.

Cause
=====

The level figures of t15 timed the top with the flow's own SPEF,
extracted once at nominal capacitance, at both corners. Timed with
sign-off's parasitics of each corner (bal.tcl in the work tree; the same
registers, arrivals midway between early and late):

============================ ============ ============
t15, crossing registers       fast (ns)    slow (ns)
============================ ============ ============
axi_clk, 49 registers         1.701        4.030
core_clk, 122 registers       1.812        4.054
axi_clk less core_clk         -0.112       -0.024
Same, flow's SPEF at both     -0.144       +0.039
============================ ============ ============

Flat timing and the level figures now read sign-off's parasitics of each
corner (flow/checks.mk).

The ``axi_clk`` arrival was made by 28 ``sg13g2_buf_4`` at its root,
inserted until the slow corner's estimate read 0.1 ns past ``core_clk``.
The ``axi_clk`` arrival grows 2.37 times from the fast to the slow corner,
the ``core_clk`` one 2.24 times, so that balanced at the slow corner the
``axi_clk`` registers lead at the fast one. From the kit's Liberty (rise
delay, input slew 0.1 ns slow and 0.05 ns fast):

======================== ========= ========= ========= =======
Cell                      load fF   slow ns   fast ns   ratio
======================== ========= ========= ========= =======
sg13g2_buf_2              5         0.140     0.056     2.49
sg13g2_buf_4              5         0.162     0.067     2.43
sg13g2_buf_8              5         0.132     0.054     2.46
sg13g2_dlygate4sd1_1      5         0.242     0.096     2.52
sg13g2_dlygate4sd2_1      5         0.321     0.135     2.38
sg13g2_dlygate4sd3_1      5         0.608     0.263     2.32
======================== ========= ========= ========= =======

No single cell grows as little as the ``core_clk`` path, whose wires
scale with capacitance only, but ``sg13g2_dlygate4sd3_1`` comes closest:
a chain of those in place of buffers, for the same fast-corner delay,
takes about 0.026 ns off the slow corner for every four buffers it
replaces. Its output is too slow for the tree's load (0.158 ns at 20 fF,
slow), so a buffer drives the tree.

Fix (commit ea7f869)
====================

flow/hoheria_tcc/balance.tcl measures both corners in one session with
the derates taken off (the latest arrival is then the slow corner's, the
earliest the fast corner's), and trims the chain by trying each other
master on each chain cell and keeping the change that brings the worse
corner closest to its target, until both lie within 50 ps or no change
gains 3 ps.

- After the tree (clock.tcl): a buffer, then delay cells to the count
  that the step of one predicts, then the trim. The placement estimate
  reads the registers differently from sign-off: on t15's tree +0.045 ns
  fast and +0.370 ns slow, against -0.112 and -0.024 at sign-off, so the
  estimate's targets are +0.157 and +0.394.
- In the ECO round on the routed top (eco.tcl): the trim on the round's
  own extraction of both corners, toward zero; a resized chain cell is
  legalized and its nets routed again with the timing repair's changes.

Trials on t15's databases
=========================

=================================================== ========= =========
Trial                                               fast (ns) slow (ns)
=================================================== ========= =========
Tree stage on t15's placement, estimate (7 cells)   +0.085    +0.349
Same, against the estimate's targets                +0.157    +0.394
Same, as sign-off would read it (difference)        -0.072    -0.045
ECO round on t15's routed top, before               -0.106    -0.017
After one resize (buf_4 to dlygate4sd1_1)           -0.071    +0.074
After the round's full reroute, measured again      -0.081    +0.057
=================================================== ========= =========

The tree stage's 7 cells are a buffer, five delay cells and the trim's
swap of the buffer to ``sg13g2_buf_16``. The last row was measured with
the kit's extraction rules scaled to each corner (measure.tcl in the work
tree).

The estimate cannot come nearer its targets: the chain's step ratio is at
least 2.3 and the targets ask for a difference between the corners that
only wire delay gives. The round on t15 kept its 28-buffer chain, which
one resize took into the limit at both corners; a chain of delay cells
starts nearer.

The round's first detailed route of the changed nets refused the stored
wires at off-grid partition pins (DRT-1010), as in t12, and its full
reroute refused the stored wire of a clock trunk net that it kept
(``delaynet_54_core_clk`` at a partition clock pin). Without the trunk
routing the trunks are now routed again with the other nets; with it
(``TRUNK_ROUTE=1``) they are held as special wires (commit 9433f77).

Result in the clean run (t18)
=============================

The clean run of ea7f869 built the same 7-cell chain after the tree
(+0.085 ns fast, +0.349 ns slow in the estimate). Its ECO round read
-0.042 ns fast and +0.031 ns slow on its own extraction and resized
nothing; the level figures, on sign-off's parasitics of each corner,
read:

.. code-block:: text

   axi_clk crossing           4.088  mean of 60 registers, ns
   core_clk crossing          4.057  mean of 122 registers, ns
   axi_clk - core_clk         0.030  |+0.030| ns at crossing registers at most 0.10  pass   (slow)
   axi_clk crossing           1.771  mean of 59 registers, ns
   core_clk crossing          1.813  mean of 122 registers, ns
   axi_clk - core_clk         0.042  |-0.042| ns at crossing registers at most 0.10  pass   (fast)

The trunk-routed top of run t19 read -0.113 ns and -0.123 ns in its ECO
round with the same chain, where the trim had nothing left to grow
(c05_trunk_route.rst); commit 7145661 keeps two small buffers in the chain
that only the trim after routing resizes. That chain has run through the
tree stage on t15's placement only (9 cells, +0.130 ns fast and +0.454 ns
slow in the estimate, against the targets +0.157 and +0.394).

What was not checked
====================

- No sign-off run of these trials; the clean run is the test.
- The partitions sit 0.16 um off the top's Metal2 and Metal4 track grid
  in x (origin 13.12 um), which is why detailed route's wires to their
  pins carry the jogs that it later refuses; the partitions were not moved.
