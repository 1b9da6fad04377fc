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

![Routed top, run t07](runs/pictures/t07_hoheria_tcc_route.png)

**Status: not signed off. RTL frozen.** Both levels are routed to GDS on
their outlines at RTL freeze (doc/specification.rst, section 8.5). The
partition `tcc_quadrant` ends its whole sign-off run SIGNOFF OPEN: 26
checks pass, DRC and LVS among them, and two misses stand in
signoff/pending, a hold miss of 0.9 ps and one memory pin's slew (run
q04). The top `hoheria_tcc` ran every sign-off check but DRC and the
RTL-level checks (run t07): 20 pass, LVS among them, setup (-0.155 ns),
hold (-0.086 ns at the fast corner), slew and capacitance on partition
output nets stand in signoff/pending, and levels stays open until the
partition passes. The top has no DRC result: the DRC of t06's whole
sign-off run had not ended after 110 minutes. Each figure below names the run
that gave it; runs/README.rst gives the commit of each run. The flow
settings of both levels are those of commit 1605f17, the commit behind
runs q04 and t07 (q04 ran with commit c2ee29f, whose partition flow is
the same). The bench and mutant figures were repeated by `.ci/run` on a
clean checkout of commit 9da0f70.

## Targets and results

The targets are the specification's (doc/specification.rst, section 11).
Sign-off timing is in mode func, per corner, with the partition timed by
its Liberty views at the top; flat timing reads both levels' netlists and
parasitics (`make flat-timing`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channels per core cycle | at least 16 | 16 | b01, q04 |
| Cycles between frames | at most 3 | 3 | b01, q04 |
| Latency, every frame | fixed, at most 36 | 32 on every frame of nine runs | b01, b02 |
| Mutants caught, main / control draw | 85% / 70% | 93% / 90% at both levels | b02 |
| Line / branch coverage, RTL | at least 90% / 90% | 100% / 98.9% at the top, 100% / 100% at the partition | c01 |
| Partition sign-off setup / hold | 0 | +0.244 / -0.0009 ns (2 endpoints, fast corner) | q04 |
| Partition clock slew | at most 150 ps | met | q04 |
| Partition electrical | Liberty limits | one memory address pin at 0.663 ns against 0.595 ns | q04 |
| Partition DRC, LVS, antenna, IR drop | clean, 2.0% | clean, clean, clean, 0.096% | q04 |
| Partition utilization, (cells + memories) / core | 52% +- 2 | 51.86% final | q04 |
| Partition aspect (height / width) | 1.4 | 1.395 (1002.24 x 1398.60 um die) | q04 |
| Partition clock insertion / skew, slow | skew at most 0.5 ns | mean 1.883 ns, 0.237 ns | q04 |
| Memory clock lead over read registers | about 0.5 ns | 0.410 to 0.575 ns | q04 |
| Partition power, workload, typical | none | 17.04 mW | q04 |
| Top global route overflow / detailed route violations | 0 / 0 | 0 / 0 (strip 234.36 um) | t05, t07 |
| Top sign-off setup / hold | 0 | -0.155 ns (2 endpoints) / -0.086 ns (17, fast corner) | t07 |
| Top slew / capacitance | 2.507 ns / 300 fF | 2.695 ns at 10 pins / 336 fF at 1 pin | t07 |
| Top IR drop | 1.0% | 0.066% (both levels 0.162%) | t07 |
| Top LVS / DRC | clean | LVS clean (t07); DRC without result (t06's run had not ended after 110 minutes) | t07, t06 |
| Top power, workload, typical | none | 25.66 mW | t07 |
| axi_clk against core_clk registers | within 100 ps | -0.126 ns slow, -0.217 ns fast (miss) | t07 |
| Top clock insertion / skew, core_clk flops, slow | none | 3.985 ns, 0.368 ns | t07 |
| Flat timing, func, setup / hold | 0 | +0.156 / +0.046 ns slow; +2.046 / -0.110 ns fast | t07 |
| Scan flush, final netlists | every chain whole | partition 1,307 and 1,482; top 11 chains, 14,601 flip-flops | q04, t07 |
| Four-state reset simulation, control outputs | no X or Z | 9 ports known | c01 |
| Rule report exceptions | 0 | partition 680, top 1,017 (clock trunk pieces on Metal2/Metal3 and antenna diodes against padded cells; none on a reserved track) | q04, t07 |
| Partition pitch | multiple of 4 TopMetal1 pitches | 1023.36 um = 78 x 13.12 um | t07 |
| Channels between partitions | at most 30 um | 21.12 um | t07 |
| Cells, partition / top, final, no fill | planned 19,000 / 13,000 | 23,062 / 22,900 | q04, t07 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (figures in runs/signoff.csv); top not whole | q04, t07 |

## Closed and open

Closed at this commit:

- Specification, interface and review table (doc/), reference model,
  RTL (frozen, section 8.5 of the specification), testbench of nine runs,
  mutants and coverage at both levels, all in CI.
- Constraints of both levels in modes func and shift.
- Partition flow to GDS and routed views on the frozen outline, with the
  memory channels, the clock tree with memory clock lead and registers
  kept off trunk nets, and its whole sign-off run (run q04).
- Top flow to GDS on the partition's views (run t07): strip sized for the
  ranking's wiring (run t05), axi_clk root balanced at the slow corner,
  partition pin antennas, test_mode buffered.
- Project checks run on both final databases: rule report, flat timing,
  level figures, scan flush, four-state reset simulation, each with a
  negative target that must fail on a broken input (rule-report-negative,
  flat-timing-negative, level-figures-negative, scan-flush-negative,
  four-state-negative).

Open (each sign-off miss stands in signoff/pending with its figure):

- Partition: 0.9 ps hold on cfg_addr[8] and one memory pin's slew. The
  ECO round on the routed database (flow/tcc_quadrant/eco.tcl) finds and
  repairs both, but its detailed route did not converge (run q05), so the
  flow does not use it.
- Top: setup -0.155 ns into the ranking, fast-corner hold between the
  clocks (the delay chain at the axi_clk root must be balanced at both
  corners), slew and capacitance on partition output nets with antenna
  diodes, and DRC, which has no result yet. The check levels stays open until the
  partition passes.
- Rule report: clock trunk nets use Metal2 and Metal3 near pins (656 and
  996 pieces), because detailed route has no layer limit for a net, and
  antenna diodes stand against padded cells (24 and 21).
- `make signoff` as one command from a clean checkout: the targets exist
  and ran stage by stage here, but not as one call.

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
sign-off at both levels and the project's own checks.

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
