# Hoheria-TCC

Hoheria-TCC is the trigger cell concentrator of a 48-channel calorimeter
readout ASIC on IHP SG13G2. Every 40 MHz bunch crossing it calibrates 48
channel energies, corrects their times of arrival for time walk, forms
twelve 2x2 trigger cells with their energy-weighted times, and sends the
four most energetic cells inside a programmable time window as one 128-bit
frame, 32 core cycles after the crossing arrives. The core runs at
120 MHz. Gains, time-walk coefficients (16 SRAMs) and the window are loaded
over AXI4-Lite. The block has two levels: the partition `tcc_quadrant`,
hardened once and placed four times, and the top `hoheria_tcc`.

![Routed top, run t36](runs/pictures/t36_hoheria_tcc_route.png)

**Status: release 1.2 (commit 7dca90b) is the current release, signed off
at both levels with every project check passing. Release 1.3 is open at
this commit: no candidate run of one commit has ended yet.** The clock
and ECO plan of release 1.3 (specification, section 9.1) is built: a
buffer beside each clock port, repeaters on the top's long clock nets,
each ungated leaf balanced as a branch of its own, a trim of the
branches by in-place swaps on the routed top, the ECO round reading the
project's constraints as sign-off does, and a check of the round's
result one corner and mode to a session that mends hold misses or stops
the flow by name. Reset trees get strong drivers before global route,
and flat timing now fails under +0.200 ns of setup at the slow corner.
The first candidate attempt (runs q32 and t36 of 50254b4,
runs/s10_candidate_attempt.rst) ended SIGNOFF PASS at the partition with
its setup at +1.324 ns (+0.253 in q30), its flip-flop skew at 0.486 ns
and its worst clock net at 0.194 ns; its top stopped in the trunk route
on a guide above Metal5, fixed in 42b7028. Resumed by hand from its
global route with that fix (so not a clean run of one commit), t36 ended
SIGNOFF PASS with the top's `core_clk` register skew at 0.398 ns (0.513
in t34), hold at the fast corner +0.050 ns, setup +0.289 ns, flat setup
+0.289 ns at the slow corner and flat hold +0.039 ns at the fast corner,
power 275.955 mW (goal 292.64); its level figures fail on the `axi_clk`
balance at the slow corner (+0.134 ns against 0.1 ns), whose chain the
tree stage had sized on targets that release 1.3's delay cells made
stale (new targets in this commit, not yet run). Every other level figure
of t36 passes: clock net slew 0.229 ns, partition pins 20 ps apart, the
latest at 2.077 ns, register insertion 4.038 ns; the rule report is zero
at both levels, scan flush and four-state reset pass, and the spare check
passes once it takes a delay cell on the scan enable's tree as a buffer,
as this commit's check does (runs/s10_candidate_attempt.rst).
runs/signoff.csv still holds q30's and t34's figures (commit 27e85e2,
runs/s09_second_clean_run.rst), the latest clean run of one commit: SIGNOFF
PASS at both levels, every project check passing but the level figures
on the top's `core_clk` register skew (0.513 ns against 0.5 ns) and, by
the bounds added since, the clock net slew (0.453 ns against 0.3 ns) and
flat setup (+0.081 ns against +0.200 ns).

Release 1.2 stays buildable at commit 7dca90b (runs q27 and t31,
runs/s07_release_1_2.rst, README of that commit), release 1.1 at 8e60df8
(runs q25 and t29, runs/s06_release_1_1.rst). Release 1.0 (ea7f869) was
not signed off.

## Targets and results

The targets are the specification's (doc/specification.rst, section 11).
Sign-off timing is in mode func, per corner, with the partition timed by
its Liberty views at the top; flat timing reads both levels' netlists,
the partition's parasitics and sign-off's own parasitics of the top at
each corner (`make flat-timing`). Figures are from runs q30 and t34
(commit 27e85e2) unless a row names another run; release 1.2's figures
(q27, t31) are given in parentheses where they differ. The partition's
q30 equals q29.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channels per core cycle | at least 16 | 16 | b01, q29 |
| Cycles between frames | at most 3 | 3 | b01, q29 |
| Latency, every frame | fixed, at most 36 | 32 on every frame of ten runs | b01, q29 |
| Mutants caught, main / control draw | 85% / 70% | partition 96.7% / 90%, top 93.3% / 90% | q29, t33, b03 |
| Line / branch coverage, RTL | at least 90% / 90% | 100% / 100% at both levels | q29, t33 |
| Power, whole block, workload's traffic window, typical | at most 292.64 mW | 274.231 mW: four partitions 226.436, top logic 47.795 (269.397) | t34 |
| Spare cells, share of cell area | 1% to 3% | partition 2.21% (558 cells, 31 groups), top 2.38% (723 cells, 42 groups) | q29, t33 |
| Spare cells, largest distance from a placed cell to a complete group | at most 200 um | 188.49 um / 185.85 um | q29, t33 |
| Spare cells, connections by kind, locked at their places | every spare | every spare (`make spare-check`) | q29, t33 |
| Top core_clk flip-flop skew, slow, spares included | at most 0.5 ns | **0.513 ns, missed by 13 ps** (0.876; t33 0.952) | t34 |
| Top hold, fast, sign-off / flat timing | at least +0.030 ns | +0.052 / +0.052 ns (+0.010 / +0.010; t33 +0.021 / +0.005) | t34 |
| Partition flip-flop skew, slow | at most 0.5 ns | 0.486 ns (q30 0.448; 0.322) | q32 |
| Clock net slew, every clock tree net, slow | at most 0.3 ns | partition 0.194 ns (q30 0.309); top **0.453 ns in t34, missed** (a2 0.211) | q32, t34 |
| Partition clock pins at the top, spread, slow / fast | at most 150 ps each | 86 / 54 ps (74 / 46) | t34 |
| Latest partition clock pin, slow | at most 2.736 ns | 1.794 ns (1.683) | t34 |
| Top core_clk flip-flops, mean arrival, slow | at most 4.489 ns | 3.474 ns (3.447) | t34 |
| axi_clk against core_clk, registers that cross | within 100 ps at each corner | +0.008 ns slow, +0.046 ns fast | t34 |
| Partition sign-off setup / hold | 0 | +1.324 / +0.039 ns (q30 +0.253 / +0.058; +0.636 / +0.067) | q32 |
| Partition clock slew (register pins, sign-off) | at most 150 ps | 114.0 ps (q30 122.8) | q32 |
| Partition DRC (extra rules included), LVS, antenna, IR drop | clean, 2.0% | clean, clean, clean, 0.086% (q30 0.115%) | q32 |
| Partition utilization, (cells + memories) / core | 52% +- 2 | 51.10% (50.39%) | q29 |
| Partition aspect (height / width) | 1.4 | 1.395 (1002.24 x 1398.60 um die) | q29 |
| Top sign-off setup / hold, slow | 0 | +0.399 / +0.245 ns | t34 |
| Top clock slew | at most 150 ps | 116.1 ps | t34 |
| Top IR drop | 1.0% | 0.088% | t34 |
| Top LVS / DRC without the extra rules | clean | clean / clean | t34 |
| Top DRC with the kit's extra rules | clean | see the open list | t33 |
| Flat timing, func, setup / hold | setup at least +0.200 ns slow, hold at least +0.030 ns fast | **+0.081** / +0.234 ns slow; +2.622 / +0.052 ns fast | t34 |
| Scan flush, final netlists | every chain whole | partition 2 chains, 2,851 flip-flops; top 11 chains, 14,913 flip-flops, spares included | q30, t34 |
| Four-state reset simulation, control outputs | no X or Z | 9 ports known | t34 |
| Rule report exceptions | 0 | 0 at both levels | q30, t34 |
| Logic cells, synthesis (sign-off's size check) | planned 19,000 / 13,000; at most 1.5 times | partition 19,133, top 16,256; 92,788 at all levels | q29, t33 |
| Placed cells, final database, fill left out | none | partition 23,892, top 24,234; 119,802 at all levels (23,248, 23,404) | q30, t34 |
| Outline, die_area_um2 | at most 1,401,733 / 6,878,964 | 1,401,732.864 / 6,878,695.22 | q29, t33 |
| Sign-off | SIGNOFF PASS at both levels, every project check passing | SIGNOFF PASS at both levels; the level figures fail on the top's skew | q30, t34 |

## Closed and open

Closed at this commit:

- Specification, interface, review table and integration notes (doc/),
  reference model, RTL (frozen, section 8.5 of the specification),
  testbench of ten runs, mutants and coverage at both levels, all in CI.
  One surviving mutant got a test (run gates_open); the others are listed
  with their reasons in runs/b03_mutant_survivors.rst.
- Constraints of both levels in modes func and shift.
- Release 1.2: `make signoff RECORD=1` as one command from a clean
  checkout, with the lock check comparing the limits and the locked
  testbench and model (runs q27 and t31 of 7be28ea, and q28 and t32
  beside them): SIGNOFF PASS at both levels, every project check passing,
  and `signoff run --release` at both levels and `make handoff` in the
  same clone.
- Spare cells (specification, section 9.5; integration notes, section
  10): 31 groups in the partition and 42 at the top, each with every
  function of up to three inputs, a `sg13g2_buf_4` and, outside the top's
  south port rows, two scan flip-flops with reset on `core_clk` (and two
  on `axi_clk` near the AXI slave), tied and chained by kind, named by
  level, group, kind and clock, placed after global placement and locked
  at their recorded places through antenna repair, the trunk moves and
  the ECO. scripts/spare_check.tcl reports them by master, their area
  share, the largest distance to a complete group and every connection
  that differs; it runs on both routed levels in `make signoff`, on the
  placed partition in CI, and fails on a removed group and on a spare
  output put on a net (`make spare-check-negative`, and
  `spare-check-negative-top`). Sign-off's equiv, rtl, structure and
  gatesim pass with them (runs x1, q29, t33; records c09 and s08).
- The top's DRC with the kit's extra rules has a configuration and make
  target of its own (`make drc-extra DRC_PATIENCE=N`, which writes its
  configuration into build/signoff-config from the top's shared settings).
- Pictures of both levels at 1,600 pixels or more: routed layout, units,
  clock tree, spares and a detail (`make pictures`, runs/pictures/q29_*
  and t33_*).
- New bounds in the project checks: register skew at most 0.5 ns per
  clock at the slow corner at both levels (level figures), and the top's
  hold at the fast corner at least +0.030 ns at sign-off (level figures)
  and in flat timing; both fail on release 1.2's runs and on t33.
- The top's hold margin (+0.052 ns at sign-off and in flat timing, t34):
  each gate tree's root buffer stands beside its gate, and the ECO round
  gives a delay cell to each data pin that hold repair leaves under its
  margin.
- Power in data taking (release 1.2): the sign-off configurations take
  the workload's traffic window, found by `make power-window` and refused
  on a run without crossings (record p01); the power tables by part
  (scripts/power_tables.py, record p02); the flow's own estimate at the
  clock tree stage (scripts/power_estimate.tcl); trees of `sg13g2_buf_8`
  and `sg13g2_buf_4` at both levels and a matched branch of eleven
  `sg13g2_buf_16` to the partitions' clock pins, with the top's registers
  balanced to the partition's mean flip-flop insertion (record p03). The
  power goal is met by 23.2 mW and the level figures bound the pins'
  spread, the latest pin and the registers' insertion.
- Design review of the change (doc/design_review.rst, rows R14 to R23),
  each row with the run that shows it handled.
- Project checks on both final databases: rule report, flat timing,
  level figures, scan flush, four-state reset simulation, each with a
  negative target that must fail on a broken input.
- Clock trunks on Metal4 and Metal5 only at both levels: the flow routes
  them alone and holds them while the other nets are routed, and the
  top's ECO round keeps them (runs/c05_trunk_route.rst,
  runs/c06_trunk_default.rst); rule report 0 at both levels.
- The top's rows and Metal1 to Metal5 tracks stand on the partitions'
  column grid (0.16 um off the die origin's), so every partition pin and
  port lies on a track; the floorplan stage stops on one that does not,
  and `make top-floorplan-negative` shows it failing on a moved port and
  partition. The ECO round extracts in a session of its own and routes
  only the nets that its repair changed (144 in t28, against 22,850
  routed again in t22), with a full reroute only as a fallback that its
  log names (runs/c08_top_grid_eco.rst).
- Clock balance: a chain at the `axi_clk` root of a buffer, a bulk of
  `sg13g2_dlygate4sd3_1` and a trim section of `sg13g2_dlygate4sd1_1`
  and `sg13g2_dlygate4sd2_1`, which share footprint and pins. The ECO
  round trims it by swapping between those two in place, so no chain cell
  moves and no chain wire changes; its prediction and sign-off's figure
  agree within 1 ps in t28.
- Top setup: +0.579 ns at sign-off in t31 (+0.386 ns in t28), because
  the ECO round keeps what its repair gained.
- The top's flow and sign-off read the partition LEF with the antenna
  areas behind each pin, as the hand-off LEF has them.
- `make handoff`: GDS (each cell defined once), LEF with antenna areas
  and open reserved tracks, Liberty, netlists, SPEF, stand-alone SDC, pin
  order, rule report and a manifest that names the commit and lists
  runs/signoff.csv as changed by the recorded run, with its own check and
  negative run.
- Partition timing views, each corner in a session of its own, extracted
  with the kit's rules file, the file that sign-off reads.

- Clock net slew (specification, section 9.1): a buffer beside each
  clock port at both levels, repeaters on the top's clock nets above the
  leaves, and a 0.3 ns bound on every clock tree net at the slow corner in
  the level figures (fails on t34 at 0.453 ns and q30 at 0.309 ns; q32
  reads 0.194 ns, a2 0.211 ns).
- The top's ECO round reads the project's constraints in mode func on
  the routed parasitics, as sign-off does (the flow's own constraints
  had the port budgets 92.5 ps off sign-off's); on t34 the round's method
  then read every register path within 0.5 ps of sign-off (record c10).
  Its result is extracted again and checked one corner and mode to a
  session, with up to two mends and a stop that names what was missed
  (flow/hoheria_tcc/eco_check.tcl, eco_round.sh).
- Reset trees: every buffer of a long reset net gets an `sg13g2_buf_16`
  before global route at both levels, and spare flip-flops take resets
  with room under the fanout limit; the partition's setup is +1.324 ns in
  q32 (+0.253 ns in q30).
- Flat timing fails under +0.200 ns of setup at the slow corner in mode
  func (seen failing on t34 at +0.081 ns).
- Review rows R36 to R46 of the clock and ECO plan (doc/design_review.rst).

Open:

- Release 1.3 is not declared. Its candidate needs a clean `make signoff
  RECORD=1` of one commit from 42b7028 on, then a second clean run of the
  committed candidate, `signoff run --release` at both levels and `make
  handoff` in its clone, and the top's DRC with the extra rules on the
  candidate's GDS, started as the first run of a session since a part may
  run 180 minutes.
- The top's `core_clk` register skew at the slow corner: 0.513 ns in t34
  against 0.5 ns (0.952 ns in t33, 0.876 ns at release 1.2). The ungated
  tree alone spread its registers over 0.408 ns once routed, while the
  estimate after the tree read under 0.2 ns (record c10). Each ungated
  leaf is now a branch of its own, every branch keeps a cell that the
  routed trim can swap in place, and the ECO check measures the skew on
  the routed top. Experiment a2 (leaf balance without a working trim)
  read 0.486 ns at its check; t36, with 186 of 190 branches trimmable,
  read 0.398 ns after 79 trim swaps, at its check and at sign-off (not a
  clean run, see above).
- The top's hold at the fast corner: +0.052 ns in t34, and +0.056 ns at
  a2's check (target +0.030). The check now mends what the round leaves
  under +0.035 ns on its own result.
- Flat setup at the slow corner: +0.081 ns in t34 (+0.548 ns in t31),
  under the new +0.200 ns bound, on reset recovery into the partitions
  (record c10: a reset net left without its repeater by the partition's
  repair, spare resets over the fanout limit, the top's reset trunk, and
  the launch and capture branches). The reset trees' strong drivers and
  the spares' reset choice are in the flow; t36 reads +0.289 ns. The root balance
  of the top registers against the partitions keeps its 0.1 ns window
  (cause D of record c10), not changed.
- The `axi_clk` balance at the slow corner: +0.134 ns in t36 against 0.1
  ns, left by the ECO check to the level figures after two mends found no
  chain cell left to swap. The tree stage's chain targets (0.181 and
  0.550 ns over the estimate) predate release 1.3's branch delay cells;
  t36's own (0.139 and 0.335 ns) are in this commit and not yet run.
- The top's DRC with the kit's extra rules on t34's GDS, run with a
  patience of 1.8 (324 minutes a part): the five parts that ended on t33's
  GDS ended again, clean; the front-end and latch-up parts had not ended
  after 324 minutes, and the run timed out (22:30 to 03:59).
- The top's DRC with the kit's extra rules (`make drc-extra`) on t33's
  GDS: five of the seven deck parts ended clean; the extra front-end part
  (NW, Act, Gat, fill rules) and the latch-up part (LU.c, LU.c1) had not
  ended after 177 minutes and were stopped by hand at the landing point,
  with no marker written (on t31's GDS: not ended after 134 minutes). A
  part may run 180 minutes on this die whatever the patience, so the run
  must start at least three hours ahead. Not run on t34's GDS. The
  stricter copy of the kit's antenna deck found no gate over the ratio on
  t33's merged GDS (run by hand, runs/s08_spares_clean_run.rst).
- The partition's flip-flop skew is 0.486 ns in q32 (0.448 ns in q30),
  close to its 0.5 ns bound; the spares on the ungated tree added a
  buffer level there (record c10).
- Registers clocked in every cycle of data taking that hold their value
  (7.6 mW for the block, record p02) are not gated.
- The top's registers are balanced to the partitions' at the slow corner
  only (review row R19); flat timing at the fast corner is met at
  +0.052 ns in t34.
- The flow's own merged top GDS, which sign-off reads, still holds the 52
  cells shared with the partition twice; the hand-off GDS holds each once
  and its check fails on a cell defined twice.
- Neither level's DRC checks density.

## Hand-off

`make handoff` builds both levels to GDS if needed, runs the rule report
and writes under build/handoff/LEVEL/: the GDS (the top's with the
partitions merged, each cell defined once), a LEF abstract with antenna areas on every signal pin
and the reserved tracks left open, Liberty at slow, typical and fast, each
from a session of its own, netlists with and without supply ports, SPEF
of each corner, a stand-alone SDC for each mode and corner, the pin order,
the rule report, and a manifest with the checksum, commit and run of each
file (`HANDOFF_RUN=` names the run). The manifest names the checked-out
commit and lists runs/signoff.csv, which a recorded sign-off run rewrites,
with its own checksum; any other file that differs from the commit stops
it. A release is therefore built from a clean checkout: `make signoff
RECORD=1`, `signoff run --release` at both levels, `make handoff`, and
runs/signoff.csv is committed afterwards. `make handoff-check` then fails
on a missing or empty view, LEF pins that differ from the netlist's
ports, a pin order that differs from the committed one, an SDC that
sources a file, a reserved track under an obstruction, a GDS that defines
a cell twice or holds a shape twice in one cell (cells equal to the kit's
own GDS excepted), or a Liberty arc more than 1% from the routed level's
own timing. doc/integration.rst tells a chip
team how to use the views.

## Test command

```
make test
```

It runs Verilator lint, the bench through `signoff run --only
lock,design,bench` at both levels, the bench at `LANES` = 3 and 5, and
`make power-window`, which finds the power window in the workload run
again and fails if either sign-off configuration differs from it.
`.ci/run` runs it, then `make mutants` and `make coverage` at both
levels, the four-state reset simulation with its negative run, the
power window's negative run (a workload with no crossing must fail), and
`make ci-flow`: the partition through placement with its checks, the
spare check on the placed partition and its negative run, the top's
synthesis, and `signoff run --early` at both levels. It takes about 25
minutes. `make signoff` rebuilds both levels to GDS and runs the whole
sign-off at both levels and the project's own checks (rule report, flat
timing, level figures, scan flush, four-state reset, spare check; 90
minutes on 8 threads, runs q29 and t33); `RECORD=1` also writes the
figures into runs/signoff.csv. `make drc-extra` runs the top's DRC with
the kit's extra rules on the top GDS already built, and `make pictures`
draws both levels.

## Tools

The project needs the `signoff` command, which is its sign-off, together
with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick (`convert`,
for `make pictures` only) and the IHP SG13G2 kit under `$PDK_ROOT`.
Make `build/` a link to a cache folder before a long run; everything under
it is rebuilt from the committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| model/, tb/ | reference model and testbench |
| constraints/ | SDC of both levels, modes func and shift |
| flow/ | rule generator, Tcl library and per-level flow settings and scripts |
| scripts/ | project checks: floorplan, placement, rules, timing, parameter builds |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for sign-off |
| runs/ | table of runs and their records |
