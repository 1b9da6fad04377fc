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

![Placed top level, run t02](runs/pictures/t02_hoheria_tcc_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size (`LANES` = 4, 16 SRAMs), and the partition has a clock tree. Global
routing of the partition does not converge yet, so routing, GDS, the top's
clock tree and the full sign-off run are not done. Each figure below names
the run that gave it, and runs/README.rst gives the commit of each run.
The bench and mutant figures were repeated by `.ci/run` on a clean
checkout of commit 200f9ad.

## Targets and results

The targets are the specification's (doc/specification.rst, section 11).
Placed timing is at the slow corner with scan flip-flops, clock gates, 5%
derates, 250 ps setup uncertainty, ideal clocks and placement parasitics,
in mode func.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channels per core cycle | at least 16 | 16 | b01 |
| Cycles between frames | at most 3 | 3 | b01 |
| Latency, every frame | fixed, at most 36 | 32 on every frame of nine runs | b01, b02 |
| Mutants caught, main / control draw | 85% / 70% | 93% / 90% at both levels | b02 |
| Setup WNS, `tcc_quadrant`, placed | trial bar -0.42 ns; sign-off 0 | +0.881 ns | q01 |
| Setup WNS, `hoheria_tcc`, placed | trial bar -0.42 ns; sign-off 0 | -0.023 ns (u_rank) | t02 |
| Hold WNS, placed, slow / fast | 0 | q01 +0.001 / 0.000 ns; t02 +0.193 / +0.047 ns | q01, t02 |
| Partition after clock tree, setup / hold slow / hold fast | 0 | +1.052 / +0.146 / +0.040 ns | q02 |
| Memory clock lead over read registers | about 0.5 ns | 0.491 to 0.536 ns | q02 |
| Partition global route overflow | 0 | 3,423 | q02 |
| Partition utilization | 52% | 52.0% at floorplan, 53.4% placed | q01 |
| Partition aspect (height / width) | 1.4 | 1.394 | q01 |
| Partition pitch | multiple of 4 TopMetal1 pitches | 984.00 um = 75 x 13.12 um | t02 |
| Channels between partitions | at most 30 um | 26.88 um | t02 |
| Placed cells, partition | planned 19,000, limit 38,000 | 21,522 and 4 SRAMs | q01 |
| Placed cells, top | planned 13,000, limit 26,000 | 19,631 | t02 |
| Placed cells, whole block | about 89,000 | 105,719 | q01, t02 |
| Static IR drop | 2.0% partition, 1.0% top | not measured | |
| Rule report exceptions | 0 | not run (no routed database) | |
| Sign-off | SIGNOFF PASS at both levels | not run | |

## Closed and open

Closed at this commit:

- Specification, interface and review table (doc/).
- Reference model (model/tcc_model.sv) and the full RTL (rtl/), lint clean
  at `LANES` = 3, 4 and 5.
- Testbench of nine runs (tb/), passing at both levels under
  `signoff run --only lock,design,bench`, and the mutant check at both
  levels.
- Constraints of both levels in modes func and shift (constraints/).
- Flow through placement of both levels, with the rule generator, the
  partition and top floorplans, the power grids, scan chains and the
  placement checks (flow/, scripts/).

Open:

- Partition routing: global route overflows beside the memory column
  (run q02). The floorplan must give nets a path past the column.
- The top's clock tree, routing at both levels, GDS, the routed
  partition's timing views, and the whole sign-off run at both levels.
- Scan shift simulation, four-state simulation, flat timing, the rule
  report on routed databases, and coverage.
- RTL freeze, which fixes both outlines.

Every open sign-off item stands in signoff/pending with its figure.

## Test command

```
make test
```

It runs Verilator lint, the bench through `signoff run --only
lock,design,bench` at both levels, and the bench at `LANES` = 3 and 5.
`.ci/run` runs it, then `make mutants` at both levels, then `make
ci-flow`: the partition through placement with its checks, the top's
synthesis, and `signoff run --early` at both levels. It takes about 20
minutes.

## Tools

The project needs the `signoff` command, which is its sign-off, together
with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.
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
