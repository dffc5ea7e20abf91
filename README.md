# Minotaur-DG

Minotaur-DG is the topological data generator of a DDR5 memory tester. Every
core cycle it takes one address and one data-op index from the pattern
generator and produces write data and compare enables for 256 DQ pins, eight
unit intervals per pin: 2,048 data bits a cycle, 2.25 Tb/s at 1.1 GHz. It is
built in ASAP7 as eight hardened pin-group tiles (`minotaur_tile`) under a top
level (`minotaur_dg`) with three SRAMs. The specification is
[doc/interface.rst](doc/interface.rst), the plan with its floorplan, clocking
and budgets is [doc/plan.rst](doc/plan.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

![The signed-off top: eight tiles in a row, the spine and the dq_* ports along the south edge, the north band above them](runs/pictures/top-06.png)

## Status

All figures come from the runs named, at the commits given. Both levels
give **SIGNOFF PASS** on the final layouts: the tile in the recorded run of
`make signoff` from a clean checkout at commit `8a5dee4`
([top-05](runs/top-05.rst)), and the top in its recorded run at commit
`21ae261` ([top-06](runs/top-06.rst)), after the two fixes that the top's
first run in `make signoff` called for (the supply sources' generator and the
grid under the spine band). The project's own checks pass on the same
layouts, and [signoff/pending](signoff/pending) is empty. The RTL is frozen
at commit `d405905`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS, 26 checks | top-05, `8a5dee4` (tile DEF `fe6fd894`) |
| Sign-off, top | SIGNOFF PASS | PASS, 28 checks | top-06, `21ae261` (top DEF `ed77e22f`) |
| Throughput | 2,048 bits a cycle, 2.25 Tb/s | 2,048 bits a cycle, 2,253 Gb/s | top-06 (bench `workload`) |
| Latency, address to every output | at most 12 cycles, equal for all pins | 8 cycles for every pin | top-06 (bench) |
| Setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 0 | tile +45.6 ps, top +19.5 ps | top-05, top-06 |
| Hold at FF, 8 ps | 0 | tile +11.6 ps, top +11.2 ps | top-05, top-06 |
| Flat timing, 8 tiles in the top, 3 modes, SS and FF | 0 | setup +4.0 ps, hold +11.5 ps; across a tile edge +53.1 ps and +32.6 ps | `make flat-timing`, top-06 layout |
| Port skew (sign-off, top's registers) | 5% or 30 ps | 22.0 ps | top-06 |
| Port registers, flat, every mode (own check) | 5% of the period, 45.5 ps | 15.9 ps at SS, 22.1 ps at FF in func, shift and mbist; `axi_clk` +25.5 ps and -17.9 ps from `clk` | `make clock-skew`, top-06 layout |
| Tile outline and utilization | 3:1, 50% of finished cells, die at most 6,700 um2 | 139.32 x 46.44 um (6,470 um2), 3,048.7 um2 of cells in 6,073.4 um2 of core, 50.2% | top-05 |
| Top outline | die at most 201,000 um2, channels at most 12 um | 1,190.592 x 164.700 um (196,091 um2), channels 8.06 um and 11.94 um | top-06, `make top-check` |
| Routing layers | tile M1-M6, top to M7, M8 and M9 power | met | top-05, top-06 (routing) |
| Static IR drop at full load | tile 0.8%, top 1.6% | tile 0.31%, top 0.97% (6.14 mV, VDD), 0.72% (VSS) | top-05, top-06 |
| Static IR drop at 1.25 times full load, both levels | 3% a rail | VDD 1.60% (tile 0.38% plus top 1.22%), VSS 1.28% | `make ir-report`, top-05 and top-06 runs |
| Full-load power at SS (sign-off, workload window) | reported | tile 11.94 mW, top 137.9 mW with the tiles at 11.94 mW each and the SRAMs | top-05, top-06 |
| Idle standard-cell power | at most 15% of full load | 4.0% (4.6 mW of 114.1 mW) | `make power-report`, top-06 layout |
| Two tiles active | at most 35% of full load | 33.6% (38.4 mW) | same |
| Random data against full load | reported; over 1.25 breaks the IR margin | 0.89 times | same |
| SLVT share | at most 32% of cells | 3.40% of the chip, 0% in the tiles | `make slvt-share`, final layouts |
| Flip-flops behind clock gates | at least 92% | 98.69% (28,195 of 28,570) | `make gating-share`, final layouts |
| Cells | tile 26,000 and top 14,000 planned | tile 17,195 and top 10,920 synthesized; tile 20,317 placed | top-05 |
| Scan shift, every chain | all 37 chains | 4 tile chains and 37 top chains shift with their length and parity | `make scan-shift`, final layouts |
| RUNBIST on the final netlists | status read on TDO | clean `0001`, a stuck bit in each SRAM `0011`, `0101`, `1001`, zero delay and SDF at SS and FF | `make bist-gates`, final layouts |
| Mutants | 85% and 70% | tile 100% and 100% (95% by the top's bench alone), top 100% and 100% | top-05, top-06 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 98.8% and 93.2% | top-05, top-06 |

Power comes from gate-level activity of the final netlists over the windows
that the bench prints (full load is 2,191 cycles of the `workload` run), with
extracted parasitics at SS ([runs/power-01.rst](runs/power-01.rst)). The
SRAMs stand beside the standard cells at 4 mW per 256x128 and 2.5 mW per
256x64, as estimates. The project's figure of a tile at full load
(11.40 mW) is within 5% of the sign-off's 11.94 mW. The two-tile ratio
lies close to its limit: it moved between 33.6% and 35.5% over the top
layouts of the day, mostly with the top's own leakage and repair buffers.

RTL freeze: the RTL was frozen at commit `d405905` (three data registers a pin),
once the bench, coverage and mutants passed. Later changes to `rtl/` need a
reason from a report, a review or a failing test; there have been none. The
outlines were frozen with the limits' die-area goals:

| Level | Die width | Die height | Die area | Limit |
|---|---|---|---|---|
| `minotaur_tile` | 139.32 um | 46.44 um | 6,470.0 um2 | 6,700 um2 |
| `minotaur_dg` | 1,190.592 um | 164.700 um | 196,091 um2 | 201,000 um2 |

The tile's core holds its synthesized cells times 1.214, the growth through
scan, port buffers, the clock tree and repair, at 50%
([doc/plan.rst](doc/plan.rst)).

**Release 1.0** is commit `8986519`: `signoff run --release` passed on both
levels against the recorded figures (tile 27 checks, top 29), and
`make handoff` wrote the 23 hand-off files from the same layouts
([runs/release-1.0.rst](runs/release-1.0.rst)). What remains open is plain
in the records: the two-tile ratio sits 1.4 points under its limit, and the
top carries about three times the repair cells of its first signed-off
layout, which is where its power can be cut. `make signoff` itself did not
pass in one invocation; the top's fixes and repeat run came after it in the
same checkout ([runs/top-05.rst](runs/top-05.rst)).

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the tile's
flow through placement with its floorplan check and its equivalence proof,
and the early sign-off runs of both levels.

| Command | What it does |
|---|---|
| `make test` | The CI checks; 23 minutes on a clean clone with an empty HOME and 3 sign-off jobs at commit `3b3b15f` ("10 passed, 0 failed") |
| `make signoff` | Every level from a clean checkout to GDS, both levels' recorded sign-off runs, then the project's own checks; 1.5 hours |
| `make power-report`, `make ir-report` | Power from gate-level activity, and the IR drop of both levels at 1.25 times full load |
| `make bist-gates` | RUNBIST through the TAP on the final netlists |
| `make handoff` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff/` |
| `make bench` | The twelve runs of the top-level testbench in Verilator |
| `make tile-final`, `make top-final` | One level to GDS |

`build/` holds every result and is never committed. Make redoes a stage when
the content of its inputs changes.

The project needs these installed tools:

- `signoff`, the sign-off command, which judges both levels
  (`signoff/minotaur_tile.toml`, `signoff/minotaur_dg.toml`)
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the steps each runs
- OpenROAD, Yosys, Verilator, KLayout and Python 3 with its klayout module,
  the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `lib/` wrappers for SRAMs, clock gates and synchronizers, `tile/`, `top/` |
| `models/` | Simulation models of the SRAMs and of the clock-gate cell |
| `tb/` | Reference model and the self-checking top-level testbench |
| `tests/` | Unit tests, the tile at one and three data registers, and bad inputs for the project's own checks (`tests/cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | The layout flow, one Tcl script per stage, and its make fragments |
| `checks/` | The project's own checks for targets that the sign-off command does not measure |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | Run records, their table in [runs/index.rst](runs/index.rst), pictures and sign-off excerpts |
| `doc/` | Specification, plan, integration notes and the design review |
