..
   ===========================================================================
   design_review.rst : review findings and their coverage
   ===========================================================================

=========================
Hoheria-TCC Design Review
=========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it step by step (area and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and
the design's own hazards), recomputed its budgets, and reported only
faults that they could show, each with its failing case. The plan was
then fixed. A second reading of the plan added R12 and R13. The clock
tree and power change of release 1.2 (specification, sections 9.1 and
9.4) got the same review, by a reviewer who had not written it, reading
the specification, the flow scripts and the runs that judged it, and
timing existing databases where reading could not settle a figure. It
added R14 to R23. The spare cell and clock branch plan of release 1.3
(specification, sections 9.1 and 9.5) was read before it was written
into the specification, which added S1 to S5, and then, once written, by
a reviewer who had not written it, reading the specification and the
flow scripts and querying trial databases, which added R24 to R35. The clock port buffers, the long clock net
repeaters, the leaf balance and the ECO round's trim, constraints and
check of release 1.3 (specification, section 9.1) were read in the same
way by a reviewer who had not written them, which added R36 to R46. The
metal-only change of release 1.4 (specification, section 9.6) was read
once drafted by a reviewer who had not written it, reading the
specification, the RTL, the interface document and the working reports
behind the section, with the register file's read and write cones proved
by a SAT miter, which added R47 to R55. Each
finding has a test or run that covers it. The status column says whether that
test or run exists and passes, and names the run record behind it.

2 Findings
==========

The findings are listed in the table below, most serious first within
each reading. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 12

   * - Key
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - serious
     - RUN gated each lane's clock. Clearing RUN in mid-traffic froze
       crossings in the lanes, which left much later with stale
       coefficients, while the ungated accumulator sent stale frames. A
       coefficient read-back with RUN at 0 could not load the gated read
       registers.
     - RUN is sampled at a crossing's marker and gates only the input
       valid, so the lanes drain. The lane gate stays open while RUN is 1,
       while a valid word remains, or while a coefficient access is
       pending. The memory clock and read registers are ahead of the gate.
       COEF access needs RUN at 0 and BUSY at 0, else SLVERR.
       A marked word sampled while RUN is 0 inside a started crossing is
       that slot's word, so the crossing runs to its end whole.
     - bench ``run_stop``, ``run_fall``
     - passes (run b01); ``run_fall`` fails on the RTL before d87797d
       and passes on it (run b04)
   * - R2
     - serious
     - An AR to coefficient space and an AW setting RUN arrived together.
       The read was checked against the old RUN while RUN reached the
       lanes by another path, so both claimed the memory port.
     - One access at a time. A write presented with a read goes first,
       and COEF is checked against RUN as written by the earlier access.
     - bench ``axi`` (both orders)
     - passes (run b01)
   * - R3
     - serious
     - ``axi_rst_n`` alone asserted while a gain write was presented to
       the core, so the valid and address registers cleared at different
       instants and a core edge wrote the wrong register. ``core_rst_n``
       alone cleared the register file while the partitions, reset
       through registered stages, still took its outputs.
     - One synchronized reset per domain reaches every register of the
       domain, partitions included, through buffers only. The AXI slave
       holds its READY outputs low while either domain is in reset and
       answers a pending request with SLVERR when the core is in reset.
       It takes no transfer whose VALID inputs have fallen at the edge
       after READY rose, as a master being reset drops them.
       The outcome of each reset is stated in the interface document.
     - bench ``reset_core``, ``reset_axi``, ``reset_both``,
       ``axi_reset_ready``. Recovery and removal in the flat timing of
       both levels.
     - bench passes (run b01); flat timing of both levels (run t07)
       finds no recovery or removal miss, and 17 fast-corner hold misses
       between the clocks; flat timing of run t13 finds no setup or hold
       miss in either mode (hold +0.037 ns at the fast corner);
       ``axi_reset_ready`` fails on the RTL before d87797d and passes on
       it (run b04)
   * - R4
     - serious
     - Every flip-flop is a scan flip-flop, the reset synchronizers
       included. Shifting a 0 into a synchronizer's second stage reset
       the domain and cleared the chain.
     - With ``test_mode`` at 1 the synchronizer wrapper passes its reset
       port straight through, and the tester holds the resets inactive.
       The bypass has its own crossing entry for mode shift.
     - Scan shift simulation of every chain on the final netlist of both
       levels. Crossings check in every mode.
     - flush passes on the final netlists of the partition (run q04,
       chains of 1,307 and 1,482) and the top (run t07, 11 chains, 14,601
       flip-flops); crossings pass at both levels (runs q04, t07)
   * - R5
     - serious
     - ``LANES`` = 5 overflowed fixed widths: sum_e reached 81,880 and
       sum_et 83,763,240, the frame grew, the lane field held four lanes
       and channel indices repeated.
     - Every width, index, count and address field derives from
       ``LANES`` in ``tcc_pkg``. Sums grow by ceil(log2 ``LANES``) bits,
       the frame's SUM_E saturates at 65,535, and the lane field is 3
       bits.
     - ``scripts/lanes_check.sh`` (lint and a short bench at 3 and 5
       lanes). Bench ``extremes`` with every channel at full energy and
       gain.
     - passes (run b01, lanes check)
   * - R6
     - serious
     - Rows are 3.78 um, nine Metal5 tracks, so every fourth rail lies on
       a reserved Metal5 track, and a via stack from rail to TopMetal1
       put a Metal5 landing on or next to a reserved track at a quarter
       of all crossings.
     - Each TopMetal1 strap has a Metal4 strap of the same net under it.
       Metal1 joins Metal4 at every row, and Metal4 joins TopMetal1 only
       through Metal5 landings between reserved tracks. Metal5 straps over
       the memories fit between reserved tracks.
     - Rule report on every routed database. Grid and IR checks of the
       sign-off run.
     - grid and IR checks pass at both levels (runs q04, t07: 0.096%
       and 0.066%); the rule report finds no shape on a reserved track at
       either level
   * - R7
     - minor
     - A 990 um partition pitch put the four partitions at different
       offsets to the reserved TopMetal1 pattern, so no one strap
       position could continue into the strip for all four.
     - The partition pitch is a multiple of four TopMetal1 track pitches.
       That period is 0.16 um off the 0.48 um site grid, so the top's rows
       and Metal1 to Metal5 tracks are shifted by 0.16 um and every
       partition pin lies on a top track.
     - Rule report on the routed top. Floorplan check in CI. The top's
       floorplan stage stops on a port or partition pin off its tracks,
       seen failing on a moved port and partition
       (``make top-floorplan-negative``).
     - floorplan check passes (run t02); the rule report on the routed
       top finds no shape on a reserved TopMetal1 track (run t07); no pin
       off its tracks and the ECO round's detailed route keeps every
       unchanged wire (run t26, c08_top_grid_eco.rst)
   * - R8
     - minor
     - Padding was narrowed to cells with five signal pins, while a nand2
       with its supply pins already has five.
     - Every LEF pin counts, supply pins included.
     - Rule report padding count on every routed database. The rule
       generator lists the padded masters.
     - rule generator lists 61 padded masters; the rule report finds 29
       (partition, runs q08, q09) and 3 (top, run t15) antenna diodes against
       padded cells, listed as open
   * - R9
     - minor
     - The stage table has 31 register stages with the input register,
       so with slot 2 two edges after slot 0 the latency is 32, not 33.
     - The latency is 32, counted in edges, at most 36.
     - Every bench run that sees frames checks 32 on each frame and
       prints ``FIGURE latency_cycles``.
     - passes (run b01)
   * - R10
     - minor
     - Nothing aligned the quadrants' markers. A marker one cycle late
       made ranking mix two crossings and mislabel cell indices.
     - The block frames on quadrant 0. A quadrant that differs in any
       cycle of a crossing has its cells left out of that crossing, and
       its sticky MARKER_ERR bit is set.
     - bench ``markers``
     - passes (run b01)
   * - R11
     - minor
     - A window write landing between slot 0 and slot 1 judged one
       crossing against two windows.
     - The window stage copies the limits when slot 0 cells enter it.
     - bench ``window``
     - passes (run b01)
   * - R12
     - serious
     - With reset asserted asynchronously, a write request pending when
       ``axi_rst_n`` falls just before an ``axi_clk`` edge violates setup
       at the core's capture registers. The valid bit survives while
       address bits clear, and the core writes the wrong register.
       ``core_rst_n`` likewise could clear a memory's address or enable
       at the memory's clock edge during a write. RTL simulation and
       recovery and removal checks do not show either.
     - Assertion is synchronized as well as release. The two-stage
       synchronizer has no clear of its own, and its output reaches every
       register of the domain, so every register clears on a clock edge
       and the other domain and the memories see a whole request or none.
     - Bench ``reset_axi`` and ``reset_core`` with assertion swept over
       every cycle of a transfer. Flat timing of the reset network.
     - bench passes (run b01); flat timing of the reset network (run
       t07) finds no recovery or removal miss
   * - R13
     - serious
     - ``core_clk`` and ``axi_clk`` enter on separate pins and transfers
       between them are single-cycle paths. Block sign-off assumed equal
       arrival, so 200 ps of skew at the chip level fails hold on a path
       with 20 ps of slack at any frequency, and no chip-level timing of
       the block's model sees that internal path.
     - The interface document limits the skew between the clock pins to
       100 ps in either direction. The block's SDC adds 100 ps to the
       setup and hold uncertainty between the two clocks in every mode.
       A chain at the ``axi_clk`` root holds the crossing registers'
       mean arrivals within 100 ps of each other at both corners; on the
       routed top it is trimmed only by swapping delay cells of one
       footprint, so that no chain cell moves and no chain wire changes.
     - Sign-off timing of the top in both modes, which reads the SDC with
       the extra inter-clock uncertainty.
     - constraints hold the extra uncertainty; the axi_clk root is
       delayed past the core_clk registers' estimated arrival after the
       tree (runs t04, t10); sign-off timing of the top (runs t10, t13,
       t15) reads the extra uncertainty and finds no hold miss between
       the clocks; the level figures now judge the balance of the
       registers that cross at each corner. Run t15's axi_clk registers
       were 0.144 ns ahead at the fast corner (+0.039 ns at slow); since
       the trim by swaps in place (runs t27, t28, t29) they are +0.040 ns
       at slow and -0.073 ns at fast, within the 100 ps, and the level
       figures pass at both corners; closed at release 1.1
   * - R14
     - serious
     - The top's registers were balanced to the partition view's
       ``max_clock_tree_path``, the latest partition register without
       derate, which lay 0.226 ns after the partition flip-flops' mean in
       the first routed partition of the new tree. Every path from the top
       into a partition, ``rst_sync_n`` among them, loses that at the slow
       corner.
     - The views step writes the partition's mean flip-flop insertion at
       each corner, and the top balances its registers to the pins' mean
       arrival plus that figure.
     - The tree stage's balance line; the level figures' register
       insertion and partition pins; flat timing at both corners.
     - run q27 wrote 1.695 ns (slow) beside its views, and t31's tree
       stage put the top's registers 0.022 ns off that mark; sign-off of
       t31 reads +0.579 ns setup, flat timing +0.548 ns slow and +0.010
       ns hold fast, and the level figures put the top's flip-flops at
       3.447 ns against the partitions' 1.646 + 1.865 ns; closed
   * - R15
     - serious
     - The branch's four leaf buffers stood beside the pair buffers, so
       each partition pin hung on 530 um of wire that was not a trunk net
       and saw 0.34 ns of slew at the slow corner, which neither the
       partition's views nor the top's timing count.
     - Each leaf buffer stands above its pin, 24 um away, and the pair
       buffer midway between the two pins drives both leaves, so every
       long wire is a trunk net between two branch buffers.
     - The level figures' partition pin spread at both corners on
       sign-off parasitics; the rule report of the routed top.
     - the level figures of t31 on sign-off parasitics read the pins
       within 74 ps (slow) and 46 ps (fast), against 0.707 ns in t28, and
       the rule report of t31 lists no exception; closed
   * - R16
     - serious
     - The first routed partition of the new tree read -0.06 ns of reset
       recovery at the slow corner (``rst_sync_n`` to a lane's
       ``ram_wdata`` register) in a session that reads release 1.1
       within 70 ps of sign-off, where the flow's estimate after global
       route read +0.204 ns.
     - Sign-off's recovery check on the routed partition decides it.
     - Sign-off timing of that partition and of the clean run's.
     - the partition's flow now holds every net to 1.2 ns; sign-off of
       runs q26 and q27 reads setup (recovery included) at +0.636 ns, the
       worst path still the reset recovery into a lane's ``ram_wdata``,
       and no electrical miss; closed
   * - R17
     - serious
     - The ``axi_clk`` chain is sized to targets taken from the old
       tree's difference between estimate and routed top. A swap moves
       both corners in a fixed ratio, so a new tree's other difference
       could leave the fast corner near the 100 ps limit.
     - The targets are derived again from a routed top with the new
       tree.
     - The level figures' ``axi_clk`` less ``core_clk`` at both corners
       on the clean run.
     - targets from runs y1 and t30 (their mean); t31's routed top read
       +0.047 ns slow and +0.040 ns fast before any swap, and the level
       figures pass at both corners; closed
   * - R18
     - minor
     - The balancing loop's smallest step (``sg13g2_dlygate4sd1_1``, about
       0.27 ns at the slow corner) left offsets up to 0.155 ns
       uncorrected, and the stage went on without saying so.
     - ``sg13g2_buf_1`` is the smallest step, and the stage stops when
       the result is more than 0.1 ns off.
     - The tree stage's balance line in the clean run.
     - t31's tree stage ended 0.022 ns off with one delay cell; on t31's
       placed top with an insertion file of 20 ns the stage stopped after
       30 cells, +0.790 ns off (run n1, record p03); closed
   * - R19
     - minor
     - Balanced at the slow corner only, the top's registers can run up
       to 0.15 ns ahead of the partitions' at the fast corner, which costs
       hold margin on paths into the partitions.
     - The top's hold repair sees the top side; flat timing judges the
       paths through the partition.
     - Flat timing hold at the fast corner in both modes.
     - flat timing of t31 reads +0.010 ns hold at the fast corner in
       both modes, which passes with little margin; kept open as a
       watch item
   * - R20
     - minor
     - The partition's leaf drivers were resized after the memory clock
       lead was set, so the lead printed was not the lead built.
     - The leaf step runs first, and the lead is set on the final leaf
       delays.
     - The partition's tree stage log and sign-off's read path slack.
     - runs q26 and q27 log leads of 0.422 to 0.460 ns after the leaf
       step, and sign-off's setup and hold pass at every corner; closed
   * - R21
     - minor
     - The power goal on ``power_mw`` would pass in a run that does not
       count the partitions (59.8 mW for the top alone in run p01).
     - A second goal holds ``macro_power_mw`` at 200 mW or more.
     - Sign-off's goals check at the top.
     - the goals check of t31 reads power_mw 269.40 (at most 292.64) and
       macro_power_mw 222.18 (at least 200); closed
   * - R22
     - minor
     - The branch took any net off a partition pin and joined the pin to
       the free ``core_clk``.
     - A pin that is not on the ``core_clk`` port's net stops the flow,
       and each pin's former net is logged.
     - The tree stage's log in the clean run.
     - t31's tree stage logged each pin taken off ``core_clk``; with
       ``u_quadrant2/core_clk`` moved to the ``axi_clk`` net ahead of the
       tree the stage stopped (run n2, record p03); closed
   * - R23
     - minor
     - The partition slack that record p03 compares is the flow's own on
       a clock gate's test enable, which sign-off never times in mode
       func, so the functional margin of the new tree was not shown.
     - Judged by sign-off's slack on the routed partition.
     - Sign-off timing of the clean run's partition.
     - sign-off of runs q26 and q27 reads +0.636 ns setup and +0.067 ns
       hold in mode func (release 1.1: +0.281 and +0.042 ns); closed
   * - S1
     - serious
     - Spare connections were to be checked as "inputs tied, outputs
       open", which every clocked and stitched spare flip-flop breaks, or,
       with flip-flops skipped, passes a Q that drives logic.
     - Connections are stated by kind (specification, section 9.5), and
       scripts/spare_check.tcl holds exactly those.
     - Spare check on both routed databases; a spare gate output put on a
       functional net (``make spare-check-negative``).
     - q29 and t33 pass; the wired copy fails with "drives ..., which has
       other pins" (record c09); closed
   * - S2
     - serious
     - The partition's channel clearing moves every cell in a lane channel
       that is not a buffer or inverter, so spares there would move
       unseen until the two-hour sign-off.
     - Spares are placed on free sites, locked, and their places recorded;
       the check fails on a spare that is not locked or not at its place,
       and runs on the placed partition in the continuous integration.
     - ``make spare-check-placed`` in CI; spare check at q29.
     - q29: every spare locked at its recorded place; a copy with one spare
       moved by two sites fails with "not LOCKED" and "stands at"; closed
   * - S3
     - serious
     - Spare flip-flops on ``core_clk`` alone leave the AXI slave without a
       usable spare of its own clock and chain.
     - Groups within 200 um of an ``axi_clk`` register carry two
       flip-flops on ``axi_clk``, in its chain and tree.
     - Spare check's ``axi_clk`` rule on the routed top.
     - t33: n00 to n02 carry six ``axi_clk`` spares in the 103-long
       ``axi_clk`` chain; a copy without them fails (record c09); closed
   * - S4
     - minor
     - Complete groups in the top's south port rows would need clock and
       scan wires of about 1,400 um.
     - South-row groups hold gates and a buffer only; the skew bound counts
       every clocked register of the strip, spares included.
     - Spare check and level figures on the routed top.
     - t33: 13 south groups pass as complete for the port rows; the skew
       figure counts 3,406 registers with the spares; closed
   * - S5
     - minor
     - The top's DRC with the extra rules runs for hours, can start only
       with the top GDS, and a run cut off at the session's end fails.
     - ``make drc-extra`` on a configuration of its own, started with the
       candidate's top GDS beside the other runs, with a patience that
       ends it in time.
     - ``make drc-extra`` on t33's GDS.
     - on t33's GDS five of the seven deck parts ended clean, and the
       front-end and latch-up parts were stopped at the landing point;
       open, see the README
   * - R24
     - serious
     - Antenna repair sets a locked cell that takes a diode back to
       PLACED, and the next legalization moves it, so spares would not
       stay where they were placed.
     - After every antenna repair each spare is locked again and put back
       at its recorded place; the trunk step that clears Metal4 keeps off
       locked cells.
     - Spare check's place rule on the routed databases.
     - q29 and t33 pass; x1 and xt1 logged no spare moved; closed
   * - R25
     - serious
     - The ``axi_clk`` chain targets were measured on release 1.2's tree,
       which the branch change alters.
     - The balance is judged again on the routed top; the ECO's trim
       stays.
     - Level figures' ``axi_clk - core_clk`` at both corners.
     - t33: +0.023 ns slow, +0.011 ns fast, with one trim swap; closed
   * - R26
     - serious
     - The branch balance rests on placement estimates at the slow corner,
       which release 1.2 read 0.2 ns early, so the 0.5 ns skew bound may
       not hold once routed.
     - A trim of the branches on the routed top's extracted parasitics in
       the ECO round (third attempt).
     - Level figures' ``core_clk skew`` on the routed top.
     - t33 (estimate balance): 0.952 ns; t34 (gate roots beside their
       gates): 0.513 ns; experiments z1 and z5 (routed trim): 0.438 and
       0.405 ns, not in the flow; open, missed by 13 ps
   * - R27
     - minor
     - The order of the branch balance and the partition root balance was
       not given.
     - Branches are balanced first, and the root balance reads the final
       mean (specification, section 9.1).
     - The tree stage's log.
     - t33's log has the branch lines ahead of the partition balance, off
       +0.062 ns; closed
   * - R28
     - serious
     - The hold target of +0.030 ns stood only in scripts, and nothing in
       the plan delivered it.
     - A row in the specification's targets; the level figures and flat
       timing hold it.
     - Level figures at fast; flat timing.
     - t33: +0.021 ns at sign-off, +0.005 ns flat, missed; t34, with the
       gate roots moved and the ECO's mend of what hold repair leaves:
       +0.052 ns at both; closed
   * - R29
     - minor
     - A spare flip-flop's scan enable could be taken from a clock gate's
       ``scan_en`` or ``test_mode`` net.
     - The scan enable is taken from the nearest scan flip-flop.
     - Spare check's SCE rule.
     - q29 and t33 pass; closed
   * - R30
     - serious
     - Sign-off's equiv, rtl and structure checks had not been shown to
       accept open-output spares and extra registers.
     - Run them on the first routed partition with spares.
     - ``signoff run --only equiv,rtl,structure,gatesim`` on x1, then the
       clean run.
     - x1 first failed on a tie cell and net of one name, fixed; then all
       passed, and q29 and t33 pass every check; closed
   * - R31
     - minor
     - A spare flip-flop sized up by repair would break the legalizer's
       padding against a locked neighbour.
     - One site more after each spare flip-flop.
     - The legalizer's checks in the clean run.
     - q29 and t33 placed and routed with no placement error; closed
   * - R32
     - minor
     - A group could shift up to 20 um and to any row, more than the
       distance budget leaves.
     - At most 5 um of give-way and the two row pairs nearest the grid
       point.
     - Spare check's largest distance.
     - q29 188.49 um, t33 185.85 um, at most 200; closed
   * - R33
     - minor
     - Group area, utilization rise and chain lengths in the documents were
       stale.
     - Corrected from the runs.
     - Specification 9.5, integration notes section 5.
     - figures of q29 and t33; closed
   * - R34
     - minor
     - The extra-rule DRC configuration shared the top's name and folder.
     - Named ``hoheria_tcc_drc``, run only by ``make drc-extra`` with a
       folder of its own; its configuration is written into build/ with
       the patience given to make.
     - ``make drc-extra``.
     - writes build/signoff/hoheria_tcc_drc; closed
   * - R35
     - minor
     - The negative spare check accepted a failure for any reason.
     - Each broken copy must fail for its own reason.
     - ``make spare-check-negative`` in CI.
     - the group-count and distance lines, and the wired gate's line, are
       required; closed
   * - R36
     - serious
     - The routed trim swaps only existing ``sg13g2_dlygate4sd1_1`` and
       ``sd2_1`` cells, and the latest branch had none by construction,
       and short branches had at most a ``sg13g2_buf_1``.
     - The latest branch gets an ``sd2_1`` of its own and the target moves
       with it; a chain over 0.2 ns is planned with an ``sd1_1`` or
       ``sd2_1`` where that costs under 50 ps; the round logs how many
       branches have cells to swap.
     - ``branches:`` lines of the ECO round's log.
     - a4 showed the fault (50 of 190 branches); t36: 186 of 190, 79
       swaps, 0.460 to 0.418 ns in the round, 0.398 ns at its check
       (runs/s10_candidate_attempt.rst); closed
   * - R37
     - serious
     - The trim stopped at the first swap that did not cut the spread by
       2 ps, so two branches tied at an extreme, or an extreme branch
       without a cell, ended it.
     - Each pass moves every branch within 5 ps of either extreme and is
       kept while the spread falls by 1 ps.
     - ECO round's trim line.
     - a6 estimate with six branches moved by hand (0.252 to 0.216 ns),
       t36 (0.460 to 0.418 ns); closed
   * - R38
     - serious
     - A leaf that also drives tree buffers got its first cell at its
       registers' pins, and the next insertion found no pins to take.
     - The next cell goes in ahead of the first, found by its name on the
       leaf's net; each cell carries its branch as a property.
     - Tree stage of the top runs a3 to a5.
     - runs a3 to a5 built their trees; closed
   * - R39
     - serious
     - Nothing in the plan raised flat setup at the slow corner, which the
       check and the mend judge only on the partition's view.
     - Cause traced (reset recovery into the partitions, record c10); the
       spares take resets with room under the fanout limit; flat timing
       fails under +0.200 ns at the slow corner in mode func.
     - ``make flat-timing`` (seen failing on t34 at +0.081 ns).
     - open until the candidate's flat timing
   * - R40
     - minor
     - 5 ps of hold margin in the check may not cover flat timing, which
       read hold 16 ps worse than sign-off on t33.
     - Flat timing keeps its own +0.030 ns bound at the fast corner.
     - ``make flat-timing``.
     - open until the candidate's flat timing
   * - R41
     - minor
     - The check left out slow-corner hold and signal slew and
       capacitance.
     - Both are timed and stop the flow when missed.
     - Check sessions on t34's database.
     - t34: slow hold +0.245 ns, no slew or capacitance violation; closed
   * - R42
     - minor
     - A hold miss at a clock gate enable, a reset pin or a port would end
       the mend in a Tcl error.
     - The check names such a miss and stops the flow.
     - ``eco_check`` judging session.
     - closed by reading; no such miss in a2
   * - R43
     - minor
     - A mend for skew alone left the ``axi_clk`` chain as it was.
     - Any trim in a mend trims both.
     - ``eco.tcl`` in mend mode.
     - closed by reading
   * - R44
     - minor
     - The repeater bound on estimated slew, times the routed to estimated
       ratio seen on a gate tree net, could still exceed 0.3 ns.
     - Nets over 800 um get repeaters whatever their estimate; the level
       figures and the check measure routed slew.
     - Level figures' clock net slew.
     - a2: 0.211 ns at the check; see runs/c10_clock_slew_and_trim.rst
   * - R45
     - minor
     - Pin names with escaped brackets passed through text and
       ``lindex`` would lose their backslashes.
     - The check and the mend split lines on spaces and keep the name
       whole.
     - Check on t34 with a raised hold bound.
     - a listed pin read back and found; closed
   * - R46
     - minor
     - ``axi_clk`` has no ``sg13g2_buf_16`` at its port, and the tree
       stage's stamp left out branches.tcl.
     - The specification names the chain's first ``sg13g2_buf_4`` as the
       port buffer; the stamp lists branches.tcl.
     - flow/top.mk.
     - closed
   * - R47
     - serious
     - Section 9.6 names repair and tree nets of run t36 (``net2877``,
       ``net2941``, ``net1212``, ``clknet_leaf_14_core_clk_registers``),
       which another run of the flow may give to other signals.
     - The change script finds each tap by function from a register or
       spare name and stops if a cone differs from the expected one.
     - The change script on release 1.3's rebuilt top, then sign-off's
       equiv and rtl checks of the changed netlist.
     - open; on a copy of t37 (run m1, record c11) every tap was found
       by function and sign-off's equiv and rtl passed; on t39 (dry run,
       record c12) the taps were found again under other names, and two
       nearest copies were at the fanout limit, so copies are now taken
       only with room, through n20's free inverter where only a true copy
       has room (run m3)
   * - R48
     - serious
     - The new ``axi_clk`` to ``core_clk`` hold paths (+0.102 ns with no
       wire on t36) rest on clock arrivals that the ``axi_clk`` balance
       and the branch trim move, and no delay cell can be added.
     - The estimate is repeated on release 1.3's database; a miss takes a
       second gate pair from group n00 or n01.
     - Hold at the fast corner in func and shift on the routed change.
     - open; m1 read +0.087 ns on the new path, m2 +0.094 ns (record c12)
   * - R49
     - serious
     - The estimate assumes that only new branches change, while the
       router may move neighbours and leaf clock nets, and the ECO
       round's mend adds delay cells, which a metal-only change cannot.
     - Held nets are made special in the routing session and only the
       changed nets are routed; the mend is off for the change.
     - The change's route log (nets routed again), ``[frozen]``, and the
       check of every corner and mode.
     - open; in m1 every unchanged net's wires compared equal and
       frozen passed with 39 nets routed again; m2 routes again the nets
       that lie over a taken spare's pin (six on t37), and frozen passed
       on t39's dry run
   * - R50
     - serious
     - After the change the farthest placed cell lies about 326 um from a
       complete spare group, over the 200 um target, and the section
       recast the check instead of listing the miss.
     - The spare check takes the taken spares from eco/ and keeps the
       200 um bound; the miss gets a pending row with its figure.
     - The spare check on the changed top.
     - open; the check with eco/taken_spares.txt reads 326.01 um on m1's
       and on t39's changed top (record c12); the pending row waits for
       release 1.3's database
   * - R51
     - serious
     - The three long nets of the change need their antenna ratio held
       without a diode, and nothing in the route holds it.
     - The long nets get a layer range (Metal5 over their length), the
       diode repair is off, and violations are fixed by layer changes.
     - Sign-off's antenna check and the stricter antenna deck on the
       changed GDS, with no cell added.
     - open; m1 and m2 had no antenna violation without a diode (worst
       share 0.489 in m2), but on t39's dry run two long nets ran on Metal3
       into their far gates (406 and 624 against 200); with Metal2 and
       Metal3 kept out of the route except near the changed nets' pins,
       the long nets ran on Metal5 with no antenna violation on t39 and
       t37 (run m3, record c12); not yet on release 1.3's database, no GDS
       deck run on it
   * - R52
     - minor
     - Release 1.3 software that writes 1 to the reserved CTRL bit 1 turns
       skipping on at release 1.4.
     - The interface document says so for the reserved bits; the
       testbench's register test expects the written value.
     - ``+test=axi`` of the patched testbench.
     - open
   * - R53
     - minor
     - The net table calls ``net2877`` ``state[0]``, which is the inverted
       one-hot IDLE bit of the register file, and the read terms reach
       ``access_rdata`` only through its load enable.
     - The section names signals by their RTL meaning.
     - Sign-off's equiv of the changed netlist.
     - open; equiv passed on m1
   * - R54
     - minor
     - Only the no-wire column of the hold estimate is a bound: the two
       wire columns count wire that may route shorter, and the NOR pair
       with tied inputs is slower than a real gate pair may be.
     - The section keeps the no-wire figure as the bound.
     - Hold read after the change's route.
     - open; m1 read +0.087 ns against +0.102 estimated
   * - R55
     - minor
     - The hazard table states behaviour (CTRL write at a frame load, core
       reset alone, scan shift through the taken flip-flop) that no test
       ran.
     - Tests of the patched testbench for each case, the scan flush and
       the four-state reset on the changed netlist.
     - The patched bench, ``make scan-flush`` and ``make four-state`` on
       the change.
     - open; on t39's dry run the scan flush of the changed netlist (the
       taken flip-flop in its chain) and the four-state reset of the
       patched RTL passed, and sign-off's gatesim ran 24 of 24 (record
       c12)
