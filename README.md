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

![Routed partition, run q03](runs/pictures/q03_tcc_quadrant_route.png)

**Status: not signed off.** The partition `tcc_quadrant` is routed to GDS
with its timing views, and its whole sign-off run ends SIGNOFF OPEN: DRC,
LVS, antenna, IR drop, gate-level simulation and equivalence pass, and one
setup path (-0.283 ns) and one register clock pin's slew (235 ps) stand in
signoff/pending (run q03). The top has a clock tree on the routed
partition's views, but its global route did not converge (runs t03 and t04), so
the top has no routed database, GDS or sign-off run yet. Each figure below
names the run that gave it, and runs/README.rst gives the commit of each
run. The bench and mutant figures were repeated by `.ci/run` on a clean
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
| Partition after clock tree, flow estimate, setup / hold | 0 | +0.06 / +0.05 ns | q03 |
| Partition sign-off setup / hold, func | 0 | -0.283 / +0.011 ns | q03 |
| Partition clock slew | at most 150 ps | 235 ps at one pin, typical corner | q03 |
| Memory clock lead over read registers | about 0.5 ns | 0.445 to 0.523 ns | q03 |
| Partition global route overflow / detailed route violations | 0 / 0 | 0 / 0 | q03 |
| Partition DRC, LVS, antenna | clean | clean | q03 |
| Top after clock tree, flow estimate, setup | 0 | -0.83 ns (scan enable at 120 MHz); -1.67 ns before axi_clk was balanced | t04, t03 |
| axi_clk against core_clk registers after the tree | within 100 ps | +0.042 ns (26 root buffers) | t04 |
| Top global route | 0 overflow | no end (strip overflows horizontally, 174 um high) | t03, t04 |
| Line / branch coverage, RTL | at least 90% / 90% | 100% / 98.9% at the top | c01 |
| Scan flush, partition final netlist | every chain whole | chains of 1,286 and 1,503 | q03 |
| Four-state reset simulation, control outputs | no X or Z | 9 ports known | c01 |
| Partition utilization, (cells + memories) / core | 52% +- 2 | 52.0% at floorplan, 53.5% placed, 57.1% final (miss) | q03 |
| Partition aspect (height / width) | 1.4 | 1.394 (957.12 x 1334.34 um die) | q03 |
| Partition pitch | multiple of 4 TopMetal1 pitches | 984.00 um = 75 x 13.12 um | t02 |
| Channels between partitions | at most 30 um | 26.88 um | t02 |
| Placed cells, partition | planned 19,000, limit 38,000 | 21,522 and 4 SRAMs | q01 |
| Placed cells, top | planned 13,000, limit 26,000 | 19,631 | t02 |
| Placed cells, whole block | about 89,000 | 105,719 | q01, t02 |
| Rule report exceptions, partition | 0 | 1,134 (1,094 clock trunk pieces on Metal2/Metal3, 40 padding by antenna diodes, 0 reserved tracks) | q03 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.115% (VSS), 0.083% (VDD) from its TopMetal1 pins; top not run | q03 |
| Partition clock insertion / skew, slow | skew at most 0.5 ns | mean 2.099 ns, 0.255 ns | q03 |
| Partition power, workload, typical | none | 17.05 mW | q03 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (26 passed, slack and clocks pending, figures in runs/signoff.csv); top not run | q03 |

## Closed and open

Closed at this commit:

- Specification, interface and review table (doc/).
- Reference model (model/tcc_model.sv) and the full RTL (rtl/), lint clean
  at `LANES` = 3, 4 and 5.
- Testbench of nine runs (tb/), passing at both levels under
  `signoff run --only lock,design,bench`, the mutant check and line and
  branch coverage at both levels.
- Constraints of both levels in modes func and shift (constraints/).
- Partition flow to GDS and routed views, with the memory channels, the
  routing corridor, the clock tree with memory clock lead, and its whole
  sign-off run (run q03).
- Flow of the top through its clock tree, with partition pin antennas.
- Scan flush of the partition's final netlist and the four-state reset
  simulation, each seen to fail on a broken copy (tb/scan, tb/xprop).

Open:

- Partition: one setup path into lane 3's clock gate (-0.283 ns) and one
  clock pin's slew (235 ps), to be repaired by ECO on the routed database.
  The rule report finds 1,094 clock trunk pieces on Metal2 and Metal3 and
  40 antenna diodes against padded cells: the trunk nets need a layer
  restriction in detailed route, and antenna repair needs the padding.
- Top: the strip overflows horizontally in global route (run t04), so
  its height or its Metal3 adjustment must change; the scan enable needs
  the shift frequency in the flow constraints; then detailed route, GDS
  and the whole sign-off run. The axi_clk root is now delayed to the
  core_clk registers (run t04).
- Partition utilization is 57.1% on the final database against 52% +- 2
  (`make level-figures`, run q03): the outline must be sized from the
  final cell area at freeze.
- Flat timing across the hierarchy (scripts/flat_timing.tcl, run only on
  development inputs so far), the rule report on the routed top, the
  top's scan flush and level figures on a final netlist, and `make
  signoff` complete at both levels. Until the top is routed, `make
  signoff` fails at the top and at these checks.
- RTL freeze, which fixes both outlines.

Every open sign-off item stands in signoff/pending with its figure.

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
