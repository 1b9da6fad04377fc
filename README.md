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

![Routed top, run t18 (release 1.0)](runs/pictures/t18_hoheria_tcc_route.png)

**Status: release 1.0 is commit ea7f869, and is not signed off: the
rule report is not clean.** One `make signoff RECORD=1` from a clean
checkout of ea7f869, in the project's own checkout path (runs q18 and
t18, runs/s03_release.rst, 107 minutes on 8 threads), ended SIGNOFF PASS
at both levels with the locked limits compared, and every project check
passed but the rule report: flat timing, the level figures (the clock
balance of `axi_clk` against `core_clk` included, at both corners), the
scan flush and the four-state reset simulation. `signoff run --release`
then passed at both levels, and `make handoff` built and checked the
views, in the same clone. The rule report lists 573 clock trunk pieces on
Metal2 and Metal3 in the partition and 936 in the top, and stands in
signoff/pending. Since commit bac1cbe the flow routes the clock trunks
alone on Metal4 and Metal5 and holds them while the other nets are routed
(`TRUNK_ROUTE=1` is the default; runs/c05_trunk_route.rst and
runs/c06_trunk_default.rst). The first clean run with it, `make signoff
RECORD=1` of commit 75ea26b (runs q22 and t22, runs/s04_trunk_clean_run.rst,
91 minutes), signs off the partition with a clean rule report (SIGNOFF
PASS, 0 exceptions, setup +0.281 / hold +0.042 ns), but not the top: its
setup misses by 0.102 ns on one `u_rank` register, its rule report has 10
pieces on the four `axi_clk` chain nets that its ECO round's balance trim
changed and routed with the other nets, and the clock balance reads
+0.130 ns at the slow corner against 100 ps (the round predicted
+0.032 ns). A second miss of that run, the reset bound ending at the
reset synchronizer's test bypass gate (-0.003 ns), is fixed since: the
bound ends at the first stage, and sign-off's timing of t22's database
with it leaves the `u_rank` register alone. So the flow at this
commit builds a partition that is signed off and a top that is not;
release 1.0 (ea7f869) stays the last build with both levels at SIGNOFF
PASS, and the figures below are those of ea7f869 unless a row says
otherwise. A second clean run, of e171609 (runs q23, t25), signed off the
partition again and stopped in the top's ECO round; its change is taken
out again, so the flow at this commit is that of the first clean run
with the reset bound ending at the first stage. runs/README.rst gives the commit of each run, and
runs/signoff.csv holds the figures of q18 and t18.

## Targets and results

The targets are the specification's (doc/specification.rst, section 11).
Every figure is from the clean run of commit ea7f869 (runs q18 and t18)
unless the row says otherwise. Sign-off timing is in mode func, per corner,
with the partition timed by its Liberty views at the top; flat timing reads
both levels' netlists, the partition's parasitics and sign-off's own
parasitics of the top at each corner (`make flat-timing`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channels per core cycle | at least 16 | 16 | b01, q18 |
| Cycles between frames | at most 3 | 3 | b01, q18 |
| Latency, every frame | fixed, at most 36 | 32 on every frame of ten runs | b01, q18 |
| Mutants caught, main / control draw | 85% / 70% | partition 96.7% / 90%, top 93.3% / 90% | q18, t18, b03 |
| Line / branch coverage, RTL | at least 90% / 90% | 100% / 100% at both levels | q18, t18 |
| Partition sign-off setup / hold | 0 | +0.243 / +0.043 ns | q18 |
| Partition clock slew | at most 150 ps | 63.1 ps | q18 |
| Partition electrical | Liberty and SDC limits | met (worst net 274 fF against 300 fF, slow) | q18 (q15) |
| Partition DRC, LVS, antenna, IR drop | clean, 2.0% | clean, clean, clean, 0.105% | q18 |
| Partition utilization, (cells + memories) / core | 52% +- 2 | 51.95% | q18 |
| Partition aspect (height / width) | 1.4 | 1.395 (1002.24 x 1398.60 um die) | q18 |
| Partition clock insertion / skew, slow | skew at most 0.5 ns | mean 1.883 ns, 0.209 ns | q18 |
| Partition power, workload, typical | none | 17.03 mW | q18 |
| Top global route overflow / detailed route violations | 0 / 0 | 0 / 0 | t18 |
| Top sign-off setup / hold | 0 | +0.065 / +0.062 ns | t18 |
| Top slew / capacitance | 2.507 ns / 300 fF | met (worst 2.371 ns, 284.7 fF) | t18 |
| Top clock slew | at most 150 ps | 84.2 ps | t18 |
| Top port buffers | a buffer at each port | met | t18 |
| Top IR drop | 1.0% | 0.074% (both levels 0.179%) | t18 |
| Top LVS / DRC | clean | clean / clean without the kit's extra rules | t18 |
| Power, whole block, workload, typical | none | 93.92 mW | t18 |
| axi_clk against core_clk, registers that cross | within 100 ps at each corner | +0.030 ns slow, -0.042 ns fast | t18 |
| Top clock insertion / skew, core_clk flops, slow | none | 4.067 ns, 0.391 ns | t18 |
| Flat timing, func, setup / hold | 0 | +0.065 / +0.244 ns slow; +2.474 / +0.038 ns fast | t18 |
| Scan flush, final netlists | every chain whole | partition 1,307 and 1,482; top 11 chains, 14,601 flip-flops | q18, t18 |
| Four-state reset simulation, control outputs | no X or Z | 9 ports known | t18 |
| Rule report exceptions | 0 | partition 573, top 936, all clock trunk pieces on Metal2/Metal3 (no padding or reserved-track exception); with the trunk routing, clean run of 75ea26b: partition 0, top 10 (four `axi_clk` chain nets changed by the ECO round) | q18, t18; q22, t22 |
| Hand-off views check | every view present and consistent, Liberty within 1% | pass (worst arc 0.590%, top fast; every reserved channel open) | q18, t18 |
| Partition pitch | multiple of 4 TopMetal1 pitches | 1023.36 um = 78 x 13.12 um | t07 |
| Channels between partitions | at most 30 um | 21.12 um | t07 |
| Cells, partition / top, final, no fill | planned 19,000 / 13,000 | 23,087 / 23,736 | q18, t18 |
| Outline, die_area_um2 | at most 1,401,733 / 6,878,964 | 1,401,732.864 / 6,878,963.75 | q18, t18 |
| Sign-off | SIGNOFF PASS at both levels, every project check passing | `signoff`: SIGNOFF PASS at both levels, `--release` too; rule report misses, so not signed off | q18, t18 |

## Closed and open

Closed at this commit:

- Specification, interface, review table and integration notes (doc/),
  reference model, RTL (frozen, section 8.5 of the specification),
  testbench of ten runs, mutants and coverage at both levels, all in CI.
  One surviving mutant got a test (run gates_open); the others are listed
  with their reasons in runs/b03_mutant_survivors.rst.
- Constraints of both levels in modes func and shift.
- `make signoff RECORD=1` as one command from a clean checkout in the
  project's own checkout path, with the lock check comparing the limits
  (runs q18 and t18, commit ea7f869): SIGNOFF PASS at both levels, and
  `signoff run --release` at both levels.
- Project checks on both final databases: rule report, flat timing,
  level figures, scan flush, four-state reset simulation, each with a
  negative target that must fail on a broken input. The rule report reads
  the router's minimum-area patches, and allows one on a via stack's own
  landing up to 0.75 um (specification, section 9.3); its negative run
  adds a 5 um sideways Metal3 wire to a trunk net and is refused.
- Clock balance of `axi_clk` against `core_clk` at both corners: a chain
  of delay cells whose delay grows with the corner about as the
  `core_clk` registers' arrival does, sized after the tree and trimmed on
  the routed top's extraction (runs/c04_clock_balance.rst); t18 reads
  +0.030 ns slow and -0.042 ns fast. Flat timing and the level figures read
  sign-off's parasitics of each corner.
- Partition electrical: repair runs again after the global-route diodes
  (run q15); q18 passes with 274 fF worst.
- Padding: no diode against a padded cell at either level (q18, t18).
- `make handoff`: GDS, LEF with antenna areas and open reserved tracks,
  Liberty, netlists, SPEF, stand-alone SDC, pin order, rule report and
  manifest of both levels, with its own check and negative run.
- Partition timing views extracted with the kit's rules file, the file
  that sign-off reads.

Open:

- Top, with the trunk routing (t22): setup -0.102 ns on
  `u_rank/not_lower[54]`, whose last gate is a `sg13g2_nand3_1` (the
  kit's only size) driving 115 fF; the ECO round's extraction read the
  worst path to that register at +0.10 ns before its repair, and its full
  reroute lost the margin. The clock balance reads +0.130 ns slow at
  sign-off where the round's trim predicted +0.032 ns: the round's
  legalization moved two resized chain cells 17 and 49 um
  (runs/c07_chain_room.rst). Room kept beside the chain cells held them in
  place, but then their changed nets got no global route and the round
  stopped with unrouted nets (clean run of e171609, runs
  s05_chain_room_clean_run.rst), so that change is out again. The rule report has 10 pieces on the four `axi_clk` chain nets
  that the trim changed: routed alone in the round's own session (t23)
  they came out clean, but the full reroute then stopped on DRT-0206, so
  that change was not committed; a session of their own, as in the
  flow's trunk step, is next. Release 1.0 (without trunk routing) has
  573 and 936 rule-report pieces and meets the rest.
- The ECO round's detailed route refuses the stored wires at off-grid
  partition pins (DRT-1010), so the round routes the whole top again (18
  minutes). The in-stage variant (run t12) is not the flow's: its setup
  ended 0.11 ns under its repair's own figure, unexplained. Moving the
  partitions onto the top's grid would take them off the TopMetal1 pitch
  that the reserved tracks follow (13.12 um against 0.48 um; the first
  common multiple is 39.36 um), so it was not done.
- Top DRC runs without the kit's extra rules (`extra_rules = false`, as a
  release does for a design of over 10,000 cells); with them it did not
  end in 110 minutes. Neither level's DRC checks density.
- Antennas at the partition's pins: sign-off does not check them (the
  partition's LEF has no ANTENNAGATEAREA). The stricter copy of the kit's
  deck, run by hand, found on t13's GDS u_quadrant1's scan_in[0] net at a
  cumulative ratio of 319 against 200 at Metal3, and on t15's GDS only two
  gates at 200.25 and 200.97 (runs/s02_make_signoff.rst); not run on t18.
  On t22's GDS it flags one gate at 200.25 (Metal5), where t13 had one
  (runs/s04_trunk_clean_run.rst).
  The hand-off LEF carries those areas for the chip's check.
- Hand-off: in the merged top GDS, 52 cells shared with the partition's
  GDS hold their shapes twice.

## Hand-off

`make handoff` builds both levels to GDS if needed, runs the rule report
and writes under build/handoff/LEVEL/: the GDS (the top's with the
partitions merged), a LEF abstract with antenna areas on every signal pin
and the reserved tracks left open, Liberty at slow, typical and fast, each
from a session of its own, netlists with and without supply ports, SPEF
of each corner, a stand-alone SDC for each mode and corner, the pin order,
the rule report, and a manifest with the checksum, commit and run of each
file (`HANDOFF_RUN=` names the run). `make handoff-check` then fails on a
missing or empty view, LEF pins that differ from the netlist's ports, a
pin order that differs from the committed one, an SDC that sources a
file, a reserved track under an obstruction, or a Liberty arc more than
1% from the routed level's own timing. doc/integration.rst tells a chip
team how to use the views.

## Test command

```
make test
```

It runs Verilator lint, the bench through `signoff run --only
lock,design,bench` at both levels, and the bench at `LANES` = 3 and 5.
`.ci/run` runs it, then `make mutants` and `make coverage` at both
levels, the four-state reset simulation with its negative run, and `make
ci-flow`: the partition through placement with its checks, the top's
synthesis, and `signoff run --early` at both levels. It takes about 25
minutes. `make signoff` rebuilds both levels to GDS and runs the whole
sign-off at both levels and the project's own checks (107 minutes on
8 threads); `RECORD=1` also writes the figures into runs/signoff.csv.

## Tools

The project needs the `signoff` command, which is its sign-off, together
with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.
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
