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

![Routed top, run t10](runs/pictures/t10_hoheria_tcc_route.png)

**Status: not signed off. RTL frozen.** `make signoff` has run as one
command on a clean checkout of commit db9ffa6 (runs q06 and t10,
runs/s01_make_signoff.rst): it rebuilt both levels to GDS and ran the
whole sign-off at both levels and the project's checks in 143 minutes.
The partition `tcc_quadrant` passed every check that judges the design,
DRC and LVS among them, with setup +0.210 ns and hold +0.041 ns; its
verdict was FAIL only because signoff/pending still held two rows under
which nothing failed. With those rows removed, its whole sign-off run on
the same database ends **SIGNOFF PASS** (run q07, commit 0e15ae4). The top `hoheria_tcc`
routed clean and passed DRC (without the kit's extra rules, as at a
release) and LVS; setup -0.069 ns (one endpoint), hold -0.001 ns (one
endpoint, fast corner), slew on ten pins of unbuffered partition output
nets and two ports without output buffers stand in signoff/pending, and
levels and record failed (the partition's report said FAIL, and the top
had no row in runs/signoff.csv). The figures below name their runs;
runs/README.rst gives the commit of each. The partition's flow at this
commit is that of q06 and q07. The top's flow is newer than t10's (commit
db9ffa6): it buffers partition outputs at their pins and keeps port
buffers (commits d4c5225, 7a9df0a), and its only run, t11, was stopped in
detailed route.

## Targets and results

The targets are the specification's (doc/specification.rst, section 11).
Sign-off timing is in mode func, per corner, with the partition timed by
its Liberty views at the top; flat timing reads both levels' netlists and
parasitics (`make flat-timing`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channels per core cycle | at least 16 | 16 | b01, q06 |
| Cycles between frames | at most 3 | 3 | b01, q06 |
| Latency, every frame | fixed, at most 36 | 32 on every frame of ten runs | b01, q06 |
| Mutants caught, main / control draw | 85% / 70% | partition 96.7% / 90%, top 93% / 90% | q06, t10, b03 |
| Line / branch coverage, RTL | at least 90% / 90% | 100% / 100% at both levels | q06, t10 |
| Partition sign-off setup / hold | 0 | +0.210 / +0.041 ns | q06 |
| Partition clock slew | at most 150 ps | 63.7 ps | q06 |
| Partition electrical | Liberty limits | met (worst memory pin 0.462 ns against 0.595 ns) | q06 |
| Partition DRC, LVS, antenna, IR drop | clean, 2.0% | clean, clean, clean, 0.114% | q06 |
| Partition utilization, (cells + memories) / core | 52% +- 2 | 51.96% final | q06 |
| Partition aspect (height / width) | 1.4 | 1.395 (1002.24 x 1398.60 um die) | q06 |
| Partition clock insertion / skew, slow | skew at most 0.5 ns | mean 1.879 ns, 0.216 ns | q06 |
| Partition power, workload, typical | none | 17.02 mW | q06 |
| Top global route overflow / detailed route violations | 0 / 0 | 0 / 0 (strip 234.36 um) | t10 |
| Top sign-off setup / hold | 0 | -0.069 ns (1 endpoint) / -0.001 ns (1, fast corner) | t10 |
| Top slew / capacitance | 2.507 ns / 300 fF | 2.757 ns at 10 pins / met | t10 |
| Top port buffers | a buffer at each port | scan_out[1] and scan_out[2] without one | t10 |
| Top IR drop | 1.0% | 0.075% (both levels 0.190%) | t10 |
| Top LVS / DRC | clean | clean / clean without the kit's extra rules | t10 |
| Power, whole block, workload, typical | none | 93.78 mW | t10 |
| axi_clk against core_clk registers | within 100 ps | -0.037 ns slow, -0.124 ns fast (miss at fast) | t10 |
| Top clock insertion / skew, core_clk flops, slow | none | 3.986 ns, 0.402 ns | t10 |
| Flat timing, func, setup / hold | 0 | +0.299 / +0.217 ns slow; +2.287 / -0.019 ns fast | t10 |
| Scan flush, final netlists | every chain whole | partition 1,307 and 1,482; top 11 chains, 14,601 flip-flops | q06, t10 |
| Four-state reset simulation, control outputs | no X or Z | 9 ports known | t10 |
| Rule report exceptions | 0 | partition 634, top 1,038 (clock trunk pieces on Metal2/Metal3 and antenna diodes against padded cells; none on a reserved track) | q06, t10 |
| Partition pitch | multiple of 4 TopMetal1 pitches | 1023.36 um = 78 x 13.12 um | t07 |
| Channels between partitions | at most 30 um | 21.12 um | t07 |
| Cells, partition / top, final, no fill | planned 19,000 / 13,000 | 23,110 / 23,648 | q06, t10 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top FAIL (levels, record), slack and electrical open | q07, t10 |

## Closed and open

Closed at this commit:

- Specification, interface and review table (doc/), reference model,
  RTL (frozen, section 8.5 of the specification), testbench of ten runs,
  mutants and coverage at both levels, all in CI. One surviving mutant
  got a test (run gates_open); the others are listed with their reasons
  in runs/b03_mutant_survivors.rst.
- Constraints of both levels in modes func and shift.
- `make signoff` as one command from a clean checkout (runs q06 and t10).
  The partition's sign-off runs beside the top's flow, and the top's after
  both.
- Partition to GDS and views, SIGNOFF PASS (runs q06 and q07).
- Top to GDS on the partition's views with DRC and LVS clean (run t10),
  the axi_clk root delayed for the core_clk tree's extracted delay.
- Project checks on both final databases: rule report, flat timing,
  level figures, scan flush, four-state reset simulation, each with a
  negative target that must fail on a broken input.

Open (each sign-off miss stands in signoff/pending with its figure):

- Top: setup -0.069 ns into the ranking, hold -0.001 ns from a partition
  output, slew on partition output nets and the two scan_out port
  buffers. Commits d4c5225 and 7a9df0a buffer partition outputs at their
  pins and keep port buffers; their run t11 routed globally without
  overflow, but its detailed route stalled in the round after antenna
  repair (52 minutes without progress) and was stopped, so they are not yet judged by a
  sign-off run. An ECO stage on the routed top does not exist yet.
- Top: runs/signoff.csv has no rows for the top (run t11, which would
  have written them with `make signoff RECORD=1`, was stopped).
- Top DRC runs without the kit's extra rules (`extra_rules = false`, as a
  release does for a design of over 10,000 cells); with them it did not
  end in 110 minutes.
- axi_clk registers still lead core_clk's by 0.124 ns at the fast corner
  (within the hold margin, but over the 100 ps the review asks for).
- Rule report: clock trunk nets use Metal2 and Metal3 near pins (605 and
  1,005 pieces), because detailed route has no layer limit for a net, and
  antenna diodes stand against padded cells (29 and 33).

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
sign-off at both levels and the project's own checks (about 2.5 hours on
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
