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

![Routed top, run t40](runs/pictures/t40_hoheria_tcc_route.png)

**Status: release 1.3 is the layout of commit 20f8b22 (runs q36 and t40,
record s13), signed off at both levels, SIGNOFF PASS with every project
check passing, and declared by commit e180cb6 (records s13 and s14);
the commits after 20f8b22 change only documents, records and the way
stage stamps name their inputs (bbba60f).** It carries the RTL mends of commit d87797d: a marked word
sampled while RUN is 0 no longer restarts a counted crossing, and the AXI
slave takes no transfer whose VALID inputs have fallen at the edge after
READY rose (record b04). Sign-off now times `scan_en` in mode shift with
its 16.0 / 0.0 ns budget at both levels. The stricter antenna deck finds
no marker on the top's GDS, and the top's DRC with the kit's extra rules
is clean. A second clean build of commit 05b2865, which changes only
documents, records and stamps after 20f8b22 (runs q37 and t41, record
s14), gave the same figures and the same hand-off GDS checksums, and
`signoff run --release` passed at both levels in both builds. Hand-off
GDS sha256: 032c75d8... for the partition and 8dd51b81... for the top
(in full in record s14). The two earlier release 1.3 candidates (records
s11 and s12) were never declared.

Release 1.2 stays buildable at commit 7dca90b (runs q27 and t31,
runs/s07_release_1_2.rst, README of that commit), release 1.1 at 8e60df8
(runs q25 and t29, runs/s06_release_1_1.rst). Release 1.0 (ea7f869) was
not signed off. The metal-only change planned as release 1.4
(flow/eco.mk, flow/metal_eco.mk, flow/metal_eco/ and eco/) is no longer
read by the Makefile or CI. It runs at commit 34171ac, on that commit's
layout (record c12).

## Targets and results

The targets are the specification's (doc/specification.rst, section 11).
Sign-off timing is in mode func, per corner, with the partition timed by
its Liberty views at the top; flat timing reads both levels' netlists,
the partition's parasitics and sign-off's own parasitics of the top at
each corner (`make flat-timing`). Figures are from runs q36 and t40
(commit 20f8b22, runs/s13_rtl_mends_layout.rst), which runs q37 and t41
of commit 05b2865 repeat with equal figures (runs/s14_repeat_release_1_3.rst),
unless a row names another run; the figures of the second release 1.3 candidate (q35, t39,
record s12) are given in parentheses where they differ by more than
rounding.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channels per core cycle | at least 16 | 16 | b01, q36 |
| Cycles between frames | at most 3 | 3 | b01, q36 |
| Latency, every frame | fixed, at most 36 | 32 on every frame of twelve runs | b01, b04, q36 |
| Mutants caught, main / control draw | 85% / 70% | partition 96.7% / 90%, top 93.3% / 95% | q36, t40, b03 |
| Line / branch coverage, RTL | at least 90% / 90% | 100% / 100% at both levels | q36, t40 |
| Power, whole block, workload's traffic window, typical | at most 292.64 mW | 274.651 mW: four partitions 224.794, top logic 49.857 (275.770) | t40 |
| Spare cells, share of cell area | 1% to 3% | partition 2.18% (558 cells, 31 groups), top 2.28% (721 cells, 42 groups) | q36, t40 |
| Spare cells, largest distance from a placed cell to a complete group | at most 200 um | 188.01 um / 185.85 um | q36, t40 |
| Spare cells, connections by kind, locked at their places | every spare | every spare (`make spare-check`) | q36, t40 |
| Top core_clk flip-flop skew, slow, spares included | at most 0.5 ns | 0.406 ns (0.430) | t40 |
| Top hold, fast, sign-off / flat timing | at least +0.030 ns | +0.061 / +0.062 ns (+0.043 / +0.039) | t40 |
| Partition flip-flop skew, slow | at most 0.5 ns | 0.398 ns (0.486) | q36 |
| Clock net slew, every clock tree net, slow | at most 0.3 ns | partition 0.192 ns, top 0.178 ns (top 0.303) | q36, t40 |
| Partition clock pins at the top, spread, slow / fast | at most 150 ps each | 38 / 23 ps (123 slow) | t40 |
| Latest partition clock pin, slow | at most 2.736 ns | 1.877 ns | t40 |
| Top core_clk flip-flops, mean arrival, slow | at most 4.489 ns | 3.931 ns | t40 |
| axi_clk against core_clk, registers that cross | within 100 ps at each corner | -0.019 ns slow, -0.003 ns fast (-0.053, -0.050) | t40 |
| Partition sign-off setup / hold | 0 | +1.301 / +0.046 ns (+1.324 / +0.039) | q36 |
| Partition clock slew (register pins, sign-off) | at most 150 ps | 91.9 ps | q36 |
| Partition DRC (extra rules included), LVS, antenna, IR drop | clean, 2.0% | clean, clean, clean, 0.088% | q36 |
| Partition utilization, (cells + memories) / core | 52% +- 2 | 51.44% | q36 |
| Partition aspect (height / width) | 1.4 | 1.395 (1002.24 x 1398.60 um die) | q36 |
| Top sign-off setup / hold, slow | 0 | +0.519 / +0.200 ns (+0.466) | t40 |
| Sign-off, `scan_en` in mode shift, setup slow / hold fast | 0 | partition +20.368 / +0.046 ns, top +16.866 / above +0.061 ns | q36, t40 |
| Top clock slew (register pins, sign-off) | at most 150 ps | 107.1 ps | t40 |
| Top IR drop | 1.0% | 0.087% | t40 |
| Top LVS / DRC without the extra rules | clean | clean / clean | t40 |
| Top DRC with the kit's extra rules | clean | clean: 862 rules, no marker, partitions judged by their own sign-off (`make drc-extra DRC_PATIENCE=1.5`, 196 minutes) | t41 |
| Stricter antenna deck, top GDS with the partitions | ratio at most 220 | no marker (279.05 behind `cfg_run`) | t40 |
| Flat timing, func, setup / hold | setup at least +0.200 ns slow, hold at least +0.030 ns fast | +0.519 / +0.119 ns slow; +2.489 / +0.062 ns fast (+0.466; +0.039) | t40 |
| Scan flush, final netlists | every chain whole | partition 2 chains, 2,851 flip-flops; top 11 chains, 14,911 flip-flops, spares included | q36, t40 |
| Four-state reset simulation of the RTL, control outputs | no X or Z | 9 ports known | RTL of 20f8b22 |
| Rule report exceptions | 0 | 0 at both levels | q36, t40 |
| Logic cells, synthesis (sign-off's size check) | planned 19,000 / 13,000; at most 1.5 times | partition 19,757, top 16,311; 95,339 at all levels | q36, t40 |
| Placed cells, final database, fill left out | none | partition 24,535, top 25,278 | q36, t40 |
| Outline, die_area_um2 | at most 1,401,733 / 6,878,964 | 1,401,732.864 / 6,878,695.22 | q36, t40 |
| Sign-off | SIGNOFF PASS at both levels, every project check passing | SIGNOFF PASS at both levels, every project check passing | q36, t40 |
| Hand-off views (`make handoff`), Liberty arcs against the routed level | within 1% | passes: worst arc 0.084% (partition, fast, `cell_sum_e[6]`) and 0.070% (top, fast, `s_axi_rdata[9]`) | q36, t40 |

## Closed and open

Closed at this commit:

- Specification, interface, review table and integration notes (doc/),
  reference model, RTL (frozen, section 8.5 of the specification, then
  mended by d87797d), testbench of twelve runs, mutants and coverage at
  both levels, all in CI. One surviving mutant got a test (run
  gates_open); the others are listed with their reasons in
  runs/b03_mutant_survivors.rst.
- The interface states RUN falling inside a crossing, the windows in
  which RUN and SKIP_EMPTY may be seen either way, the write-first order,
  the response bounds (1 and 5 axi cycles), BUSY 18 core cycles after
  RUN is cleared and MARKER_ERR 15 core cycles after a differing word.
  The three bounds were measured on the RTL by a directed sweep.
- RTL mends of d87797d (record b04): a marked word sampled while RUN is
  0 inside a crossing that started with RUN at 1 is that slot's word, in
  every quadrant, and the AXI slave takes no write or read whose VALID
  inputs have fallen at the edge after READY rose. Bench runs run_fall
  and axi_reset_ready fail on the RTL of 34171ac and pass on d87797d.
- Constraints of both levels in modes func and shift. Mode shift holds
  only `test_mode` and, at the top, the resets, so `scan_en` is timed
  with its 16.0 / 0.0 ns budget at both levels (record s13).
- The layout of 20f8b22 (runs q36 and t40, record s13): SIGNOFF PASS at
  both levels, rule report clean, flat timing, level figures, scan flush,
  four-state simulation of the RTL and spare check passing, and the
  stricter antenna deck clean on the top's GDS. The commits after
  20f8b22 change documents, records and the way stage stamps name their
  inputs (bbba60f: paths inside the project are hashed relative to it,
  so a build folder moved with its clone keeps its stages; every stamp
  changes once with that commit).
- Release 1.3, the layout of 20f8b22: recorded by `make signoff
  RECORD=1` (q36 and t40, record s13), and built again as one `make
  signoff` from an empty build folder at 05b2865 on a newly set-up
  machine (q37 and t41, record s14), with the record check holding every
  figure to the recorded one and the hand-off GDS checksums equal. In
  both builds `signoff run --release` passed at both levels and `make
  handoff` passed its check; the top's DRC with the kit's extra rules
  ended clean on t41's GDS.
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
- Project checks: rule report, flat timing, level figures and scan
  flush on both final databases, and the four-state reset simulation on
  the RTL, each with a negative target that must fail on a broken input.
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
- The `axi_clk` chain targets of the tree stage are t36's (0.139 ns fast,
  0.335 ns slow over its estimate): t37's chain keeps cells to swap both
  ways, and its balance reads +0.005 ns slow and -0.037 ns fast.
- `make drc-extra DRC_PATIENCE=N` writes the DRC's configuration with that
  patience, so that a run can be set to end before the session does.
- `make fanout-room` reports the free fanout on the reset and scan enable
  trees of both routed levels, and its negative run is refused on a reset
  net pushed over the limit.
- The round's check and sign-off read every endpoint of t37 within
  0.06 ps (record s11).
- Output ports: each output port's buffer stands beside its port after
  global placement; in t39 all 176 output ports are driven by their own
  buffers within 102.3 um (t37: 155, 21 behind repair buffers up to 1.67
  mm away), and `make handoff` passes with the worst clock-to-output arc
  0.069% off the routed top (record s12).
- `make antenna-strict` runs the stricter copy of the kit's antenna deck
  on the top's merged GDS and fails above the ratio of 220 that may
  stand; its judge is seen failing in CI (`make antenna-strict-negative`).

Open:

- The metal-only change planned as release 1.4 (CTRL[1] SKIP_EMPTY and
  INFO[19:16] REVISION; specification, section 9.6) was built for the
  layout of commit 34171ac and runs only there (record c12). On a new
  layout its taps are found again by function, but its taken spares
  (eco/taken_spares.txt), its checksums of the base release and its
  patches must be made again; its full sign-off, mutants and coverage on
  the patched RTL and the spare distance were never run. Review rows R47
  to R55 are open.
- The partition's worst hold is +0.046 ns at the fast corner, on
  `scan_en` paths into lane 1's memory write data registers in mode
  shift, 16 ps above the top's flat target of +0.030 ns.
- The root balance of the top registers against the partitions keeps its
  0.1 ns window (cause D of record c10): the routed t37 read the top
  registers 0.099 ns after the partitions' flip-flops at the slow corner.
- Registers clocked in every cycle of data taking that hold their value
  (7.6 mW for the block, record p02) are not gated.
- The top's registers are balanced to the partitions' at the slow corner
  only (review row R19); flat timing at the fast corner is met at
  +0.062 ns in t40.
- The flow's own merged top GDS, which sign-off reads, still holds the 52
  cells shared with the partition twice; the hand-off GDS holds each once
  and its check fails on a cell defined twice.
- Neither level's DRC checks density.
- Release 1.3's power over the whole workload run, of which most is reset
  and configuration, was not computed; the integration notes (section
  6.4) give its traffic window figures and release 1.2's whole-run ones.
- The bench accepts either outcome at every edge of the window in which
  RUN may be seen either way, judges MARKER_ERR and the frame apart where
  a marker differs in that window, and follows one such case at a time
  (record b04). Three hand-made mutants of the mends survive as
  equivalent at the ports, by reasoning, not by proof.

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
power window's negative run (a workload with no crossing must fail),
the stricter antenna deck's judge on a report with a ratio of 230
(`make antenna-strict-negative`), and
`make ci-flow`: the partition through placement with its checks, the
spare check on the placed partition and its negative run, the top's
synthesis, and `signoff run --early` at both levels. It takes about 25
minutes. `make signoff` rebuilds both levels to GDS and runs the whole
sign-off at both levels and the project's own checks (rule report, flat
timing, level figures, scan flush, four-state reset, spare check;
from an empty build folder on 8 threads a level, it took 62 minutes in
runs q37 and t41, record s14, and `make handoff` 10 more); `RECORD=1` also writes the
figures into runs/signoff.csv. `make drc-extra` runs the top's DRC with
the kit's extra rules on the top GDS already built, `make antenna-strict`
the stricter antenna deck on it, and `make pictures` draws both levels.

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
| eco/ | the metal-only change's patches to the RTL, model and testbench and its taken spares, run at commit 34171ac |
| constraints/ | SDC of both levels, modes func and shift |
| flow/ | rule generator, Tcl library and per-level flow settings and scripts |
| scripts/ | project checks: floorplan, placement, rules, timing, parameter builds |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for sign-off |
| runs/ | table of runs and their records |
