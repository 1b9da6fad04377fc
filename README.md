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

![Routed top, run t15](runs/pictures/t15_hoheria_tcc_route.png)

**Status: not signed off. The figures below come from the flow of commit
f0e7a70 (runs q09 and t15), where the `signoff` command ends SIGNOFF PASS
at both levels, but two of the specification's own figures miss, and both
stand in signoff/pending: the rule report is not clean (partition 634 and
top 1,026 exceptions) and the axi_clk registers that cross to core_clk
arrive 0.144 ns ahead of the core_clk ones at the fast corner, against 100
ps. RTL frozen.** The flow of this commit has changed since (clock pins on
the trunk layers, trunk cells placed clear of supply straps, antenna
repair with the padding on the global routes of both levels, a buffer of
its own for a memory on a trunk net) and has not yet run to sign-off; the
partition's flow of it ran to its final database (runs q12 and q13),
whose rule report lists 576 trunk pieces and no padding exception. Its optional trunk routing (`TRUNK_ROUTE=1`) took the partition's
detailed-routed database to zero rule-report exceptions (run q11), but
leaves 9 nets over the antenna ratio, which it could not yet repair
(runs/c02_clock_trunk.rst). The locked limits also hold each level's
outline as a goal on `die_area_um2`, which the outlines of q09 and t15
(1,401,732.864 and 6,878,963.75 um2) meet.

The last `make signoff RECORD=1` ran at f0e7a70 in the clone of the clean
run of f1a5c65, so that its content stamps rebuilt the top from its
floorplan and kept synthesis and the partition (runs/s02_make_signoff.rst).
The last run from a clean checkout is that of f1a5c65 (runs q08 and t13,
116 minutes on 8 threads). runs/README.rst gives the commit of each run,
and runs/signoff.csv holds the figures of q09 and t15.

## Targets and results

The targets are the specification's (doc/specification.rst, section 11).
Sign-off timing is in mode func, per corner, with the partition timed by
its Liberty views at the top; flat timing reads both levels' netlists and
parasitics (`make flat-timing`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Channels per core cycle | at least 16 | 16 | b01, q08 |
| Cycles between frames | at most 3 | 3 | b01, q08 |
| Latency, every frame | fixed, at most 36 | 32 on every frame of ten runs | b01, q08 |
| Mutants caught, main / control draw | 85% / 70% | partition 96.7% / 90%, top 93.3% / 90% | q09, t15, b03 |
| Line / branch coverage, RTL | at least 90% / 90% | 100% / 100% at both levels | q09, t15 |
| Partition sign-off setup / hold | 0 | +0.210 / +0.041 ns | q08 |
| Partition clock slew | at most 150 ps | 63.7 ps | q08 |
| Partition electrical | Liberty limits | met (worst memory pin 0.462 ns against 0.595 ns) | q06 (q08 passes the same database) |
| Partition DRC, LVS, antenna, IR drop | clean, 2.0% | clean, clean, clean, 0.114% | q08 |
| Partition utilization, (cells + memories) / core | 52% +- 2 | 51.96% final | q08 |
| Partition aspect (height / width) | 1.4 | 1.395 (1002.24 x 1398.60 um die) | q08 |
| Partition clock insertion / skew, slow | skew at most 0.5 ns | mean 1.879 ns, 0.216 ns | q08 |
| Partition power, workload, typical | none | 17.02 mW | q08 |
| Top global route overflow / detailed route violations | 0 / 0 | 0 / 0 (strip 234.36 um) | t15 |
| Top sign-off setup / hold | 0 | +0.119 / +0.059 ns | t15 |
| Top slew / capacitance | 2.507 ns / 300 fF | met / met | t15 |
| Top port buffers | a buffer at each port | met (t13: scan_out[1] and scan_out[2] without one) | t15 |
| Top IR drop | 1.0% | 0.076% (both levels 0.190%) | t15 |
| Top LVS / DRC | clean | clean / clean without the kit's extra rules | t15 |
| Power, whole block, workload, typical | none | 93.93 mW | t15 |
| axi_clk against core_clk, registers that cross | within 100 ps at each corner | +0.039 ns slow, -0.144 ns fast (miss at fast; port registers -0.040 / -0.123) | t15 |
| Top clock insertion / skew, core_clk flops, slow | none | 3.987 ns, 0.374 ns | t15 |
| Flat timing, func, setup / hold | 0 | +0.296 / +0.200 ns slow; +2.360 / +0.036 ns fast | t15 |
| Scan flush, final netlists | every chain whole | partition 1,307 and 1,482; top 11 chains, 14,601 flip-flops | q09, t15 |
| Four-state reset simulation, control outputs | no X or Z | 9 ports known | t15 |
| Rule report exceptions | 0 | partition 634, top 1,026 (clock trunk pieces on Metal2/Metal3 and antenna diodes against padded cells; none on a reserved track); partition 576 with the default flow of this commit (no padding exception); partition 0 on the detailed-routed database with `TRUNK_ROUTE=1` | q09, t15; q13; q11 |
| Hand-off views check | every view present and consistent, Liberty within 1% | pass on the views of q09 and t15 (worst arc 0.499%, top fast) | h01 |
| Partition pitch | multiple of 4 TopMetal1 pitches | 1023.36 um = 78 x 13.12 um | t07 |
| Channels between partitions | at most 30 um | 21.12 um | t07 |
| Cells, partition / top, final, no fill | planned 19,000 / 13,000 | 23,110 / 23,822 | q09, t15 |
| Outline, die_area_um2 | at most 1,401,733 / 6,878,964 | 1,401,732.864 / 6,878,963.75 | q09, t15 |
| Sign-off | SIGNOFF PASS at both levels, every project check passing | `signoff`: SIGNOFF PASS at both levels (clean checkout of f1a5c65: partition PASS, top OPEN); rule report and clock balance miss, so not signed off | q09, t15 (q08, t14) |

## Closed and open

Closed at this commit:

- Specification, interface, review table and integration notes (doc/),
  reference model, RTL (frozen, section 8.5 of the specification),
  testbench of ten runs, mutants and coverage at both levels, all in CI.
  One surviving mutant got a test (run gates_open); the others are listed
  with their reasons in runs/b03_mutant_survivors.rst.
- Constraints of both levels in modes func and shift.
- `make signoff` as one command from a clean checkout (runs q08 and t13,
  commit f1a5c65). The partition's sign-off runs beside the top's flow,
  and the top's after both.
- Partition to GDS and views, SIGNOFF PASS (runs q07, q08, q09), and top
  to GDS on the partition's views, SIGNOFF PASS (run t15), with the flow
  of f0e7a70.
- Project checks on both final databases: rule report, flat timing,
  level figures, scan flush, four-state reset simulation, each with a
  negative target that must fail on a broken input. The rule report now
  reads the router's minimum-area patches, and allows one on a via stack's
  own landing up to 0.75 um (specification, section 9.3); its negative
  run adds a 5 um sideways Metal3 wire to a trunk net and is refused. The
  level figures judge the balance of the two clocks at each corner.
- `make handoff`: GDS, LEF with antenna areas and open reserved tracks,
  Liberty, netlists, SPEF, stand-alone SDC, pin order, rule report and
  manifest of both levels, with its own check and negative run (run h01,
  on the views of q09 and t15).
- Partition timing views extracted with the kit's rules file, the file
  that sign-off reads (the flow platform's file is byte-identical).

Open:

- Rule report: 634 and 1,026 exceptions in the signed-off databases (q09,
  t15), and 576 trunk pieces in the partition's final database of the
  default flow of this commit (q13; padding exceptions are gone since the
  flow's own repair after detailed route legalizes its diodes); with
  `TRUNK_ROUTE=1` the partition's detailed route had none (q11), but the
  antenna repair after detailed route could not run with the held trunks
  (crashes and stalls of detailed route, runs/c02_clock_trunk.rst), and
  9 nets stay over the antenna ratio. The top's trunk routing ran through
  detailed route with q09's views only (t16).
- Partition electrical: on q12's database a buffer drives 335.5 fF
  against 300 fF at the slow corner, because the 117 diodes that the
  antenna repair on the global routes puts load a net that repair had
  sized before them; without that repair the second detailed route
  stalled (q14). Sign-off of q12 passed slack, clocks, antenna, IR drop
  and LVS; its DRC had not ended.
- Clock balance: the axi_clk registers that cross to core_clk lead by
  0.144 ns at the fast corner and trail by 0.039 ns at the slow one (t15).
  The axi_clk root is delayed by a chain of sg13g2_buf_4, whose delay
  grows 2.3 to 2.4 times from the fast to the slow corner, while the
  core_clk path, with its long trunk wires, grows 2.14 times; no count of
  such buffers meets both corners.
- A `make signoff RECORD=1` from a clean checkout of one commit, in a
  checkout where the lock check compares the limits, and release 1.0.
- The ECO round's detailed route refuses the stored wires at off-grid
  partition pins and ports (DRT-1010), so the round routes the whole top
  again (18 minutes), now keeping the trunks' wires. Run inside the route
  stage it read them (run t12, 7 minutes); not yet the flow's.
- Top DRC runs without the kit's extra rules (`extra_rules = false`, as a
  release does for a design of over 10,000 cells); with them it did not
  end in 110 minutes.
- Antennas at the partition's pins: sign-off does not check them (the
  partition's LEF has no ANTENNAGATEAREA). The stricter copy of the kit's
  deck, run by hand, finds on t13's GDS u_quadrant1's scan_in[0] net at
  a cumulative ratio of 319 against 200 at Metal3, because its diode was
  legalized 75 um from the pin, and on t15's GDS only two gates at 200.25
  and 200.97 (runs/s02_make_signoff.rst). The hand-off LEF now carries
  those areas for the chip's check.
- Hand-off: in the merged top GDS, 52 cells shared with the partition's
  GDS hold their shapes twice; `make handoff` itself has not run from a
  clean checkout (run h01 read the views of q09 and t15).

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
