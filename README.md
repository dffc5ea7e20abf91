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

![The top of release 1.1: eight tiles in a row with the north band and its three SRAMs above them, the spine band and the dq_* ports along the south edge](runs/pictures/top-07-blocks.png)

## Status

**Release 1.1** is commit `cf11fec`. It cuts the top's power and cells at
their causes with the function of release 1.0 unchanged
([runs/power-02.rst](runs/power-02.rst), [runs/top-07.rst](runs/top-07.rst)).
`make signoff` ran in one invocation from a clean checkout of commit
`6f830b0` ([runs/release-1.1.rst](runs/release-1.1.rst)): both levels give
**SIGNOFF PASS** and every own check passes. `signoff run --release` then passed on both levels,
and `make handoff` wrote the hand-off views from the same layouts. Two
targets that release 1.1 set itself are missed and stand in
[signoff/pending](signoff/pending): two tiles at 31.1% of full load against
30%, and the top's own cells at 21.5 mW against 18.0 mW. The specification's
limit for two tiles (35%) is met, and it sets none on the top's own power.

All figures come from the runs named. Release 1.1's layouts are tile DEF
`fe6fd894` (unchanged since release 1.0) and top DEF `12e9c285`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS, 26 checks (27 with `--release`) | release-1.1, `6f830b0` |
| Sign-off, top | SIGNOFF PASS | PASS, 28 checks (29 with `--release`) | release-1.1, `6f830b0` |
| Throughput | 2,048 bits a cycle, 2.25 Tb/s | 2,048 bits a cycle, 2,253 Gb/s | release-1.1, `6f830b0` (bench `workload`) |
| Latency, address to every output | at most 12 cycles, equal for all pins | 8 cycles for every pin | release-1.1, `6f830b0` (bench) |
| Setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 0 | tile +45.6 ps, top +31.2 ps | release-1.1, `6f830b0` |
| Hold at FF, 8 ps | 0 | tile +11.6 ps, top +11.5 ps | release-1.1, `6f830b0` |
| Flat timing, 8 tiles in the top, 3 modes, SS and FF | 0 | setup +21.7 ps, hold +11.8 ps; across a tile edge +121.1 ps and +37.3 ps | `make flat-timing`, release-1.1, `6f830b0` |
| Port skew (sign-off, top's registers) | 5% or 30 ps | 17.1 ps | release-1.1, `6f830b0` |
| Port registers, flat, every mode (own check) | 5% of the period, 45.5 ps | 29.8 ps at SS, 10.9 ps at FF in func, shift and mbist; `axi_clk` +13.0 ps and -10.8 ps from `clk` | `make clock-skew`, release-1.1, `6f830b0` |
| Tile outline and utilization | 3:1, 50% of finished cells, die at most 6,700 um2 | 139.32 x 46.44 um (6,470 um2), 3,048.7 um2 of cells in 6,073.4 um2 of core, 50.2% | release-1.1, `6f830b0` (tile as in 1.0) |
| Top outline | die at most 201,000 um2, channels at most 12 um | 1,190.592 x 164.700 um (196,091 um2), channels 8.06 um and 11.94 um | release-1.1, `6f830b0`, `make top-check` |
| Routing layers | tile M1-M6, top to M7, M8 and M9 power | met | release-1.1, `6f830b0` (routing) |
| Static IR drop at full load | tile 0.8%, top 1.6% | tile 0.31%, top 0.97% (6.13 mV, VDD) and 0.72% (VSS) | release-1.1, `6f830b0` |
| Static IR drop at 1.25 times full load, both levels | 3% a rail | VDD 1.60% (tile 0.38% plus top 1.22%), VSS 1.28% | `make ir-report`, release-1.1, `6f830b0` |
| Idle standard-cell power | at most 15% of full load | 4.4% (5.0 mW of 112.9 mW) | `make power-report`, release-1.1, `6f830b0` |
| Two tiles active | at most 35% of full load | 31.1% (35.1 mW of 112.9 mW) | same run |
| Random data against full load | reported; over 1.25 breaks the IR margin | 0.90 times | same run |
| SLVT share | at most 32% of cells | 3.29% of the chip, 0% in the tiles | `make slvt-share`, release-1.1, `6f830b0` |
| Flip-flops behind clock gates | at least 92% | 98.69% (28,230 of 28,605) | `make gating-share`, release-1.1, `6f830b0` |
| Cells | tile 26,000 and top 14,000 planned | tile 17,195 and top 11,047 synthesized; tile 20,317 and top 36,233 placed | release-1.1, `6f830b0` |
| Scan shift, every chain | all 37 chains | 4 tile chains and 37 top chains shift with their length and parity | `make scan-shift`, release-1.1, `6f830b0` |
| RUNBIST on the final netlists | status read on TDO | BIST | `make bist-gates`, release-1.1, `6f830b0` |
| Mutants | 85% and 70% | tile 100% and 100%, top 100% and 100% | release-1.1, `6f830b0` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 98.8% and 93.2% | release-1.1, `6f830b0` |

## Release 1.1 against release 1.0

The targets of release 1.1 were measured by the project's own scripts on the
final layouts of each release, with the tile unchanged. Release 1.0's figures
come from top-05 and top-06 (commits `8a5dee4` and `21ae261`) and from
power-01 and power-02 on those layouts; release 1.1's from the release-1.1
run at `6f830b0` and, for the cell counts, from top-07 (layout F, the same
top DEF `12e9c285`).

| Figure | Target of 1.1 | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Two tiles against full load | at most 30% | 33.6% | 31.1% (missed) |
| Top's own standard cells at full load | at most 18.0 mW | 22.87 mW | 21.49 mW (missed) |
| Idle against full load | at most 15% | 4.0% | 4.4% |
| Flip-flops behind clock gates | at least 92% | 98.69% | 98.69% |
| SLVT share of the chip | at most 32% | 3.40% | 3.29% |
| IR at 1.25 times full load, VDD and VSS | at most 3% | 1.60%, 1.28% | 1.60%, 1.28% |
| Port registers from their mean, flat, SS and FF | at most 45.5 ps | 15.9 ps, 22.1 ps | 29.8 ps, 10.9 ps |
| Random data against full load | reported | 0.89 | 0.90 |
| Top setup at SS, hold at FF (sign-off) | at least +19.5 ps, +10 ps | +19.5 ps, +11.2 ps | +31.2 ps, +11.5 ps |
| Tile setup and hold (sign-off) | +40 ps and +10 ps if changed | +45.6 ps, +11.6 ps | unchanged |
| Flat timing, setup and hold | pass | +4.0 ps, +11.5 ps | +21.7 ps, +11.8 ps |
| Top's placed cells | reported | 44,919 | 36,233 |
| Hold cells, of them on `dq_*` | reported | 11,977, 8,635 | 4,193, 303 |
| Setup repair buffers | reported | 17,036 | 15,846 |
| Clock insertion at SS and FF, top's registers (flow) | reported | 775 ps, 462 ps | 726 ps, 430 ps |
| Top's power by group at full load: clock, registers, logic, leakage | reported | 3.22, 3.18, 16.29, 1.08 mW | 3.67, 3.29, 13.50, 1.02 mW |

Two tiles draw 31.1% of full load and the top's own cells 21.49 mW at full load, so
both targets of this release are missed after the attempts that
[runs/top-07.rst](runs/top-07.rst) records: the spine head's per-tile
registers, the spine logic placed with its branch and the outputs' hold left
to sign-off cut the top by 3.3 mW with two tiles enabled and by 1.4 mW at
full load; clock gates beside the clock root failed timing and scan hold, a
top without SLVT fell 11 ps short of its setup margin, and leaving the
outputs' setup to sign-off left three outputs short. What remains is the
spine's repeaters (15,846 cells, 9.4 mW at full load) and the clock tree
(2.6 mW), which is where the next release can look.

## Release history

| Release | Commit | What it brought | Record |
|---|---|---|---|
| 1.1 | `cf11fec` | Spine head by tile, outputs' hold left to sign-off, shallower clock branches; two tiles 33.6% to 31.1%, top 22.9 to 21.5 mW, 44,919 to 36,233 placed cells | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.0 | `8986519` | First signed-off release: both levels SIGNOFF PASS, every own check | [runs/release-1.0.rst](runs/release-1.0.rst) |

Release 1.0 builds from its commit `8986519` as it did, and release 1.1 from
`cf11fec`; a clone of main carries no tags. Its `make signoff` did not
pass in one invocation (the top's first run failed `ir`, and the fixes and
repeat run came after it in the same checkout, [runs/top-05.rst](runs/top-05.rst)).
Release 1.1's did, at the second attempt from a new clean checkout, after
the first stopped on a file that a commit had renamed without its callers
([runs/release-1.1.rst](runs/release-1.1.rst)).

RTL freeze: the RTL was frozen at commit `d405905` (three data registers a
pin). Release 1.1 changes it once, with its reason from a report: the spine
head of commit `55550e5` (power-02). The outlines are frozen with the limits'
die-area goals:

| Level | Die width | Die height | Die area | Limit |
|---|---|---|---|---|
| `minotaur_tile` | 139.32 um | 46.44 um | 6,470.0 um2 | 6,700 um2 |
| `minotaur_dg` | 1,190.592 um | 164.700 um | 196,091 um2 | 201,000 um2 |

The tile's core holds its synthesized cells times 1.214, the growth through
scan, port buffers, the clock tree and repair, at 50%
([doc/plan.rst](doc/plan.rst)). Power comes from gate-level activity of the
final netlists over the windows that the bench prints, with extracted
parasitics at SS; the SRAMs stand beside the standard cells at 4 mW per
256x128 and 2.5 mW per 256x64, as estimates.

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the tile's
flow through placement with its floorplan check and its equivalence proof,
and the early sign-off runs of both levels.

| Command | What it does |
|---|---|
| `make test` | The CI checks; 7.5 minutes on a clean clone with an empty HOME and the 12 sign-off jobs of `.ci/run` at commit `cf11fec` ("10 passed, 0 failed") |
| `make signoff` | Every level from a clean checkout to GDS, both levels' recorded sign-off runs, then the project's own checks; 2 hours 4 minutes with `TILE_SIGNOFF_JOBS=10 TOP_SIGNOFF_JOBS=10 GATE_POWER_THREADS=8` at commit `6f830b0` ("17 passed, 0 failed") |
| `make power-report`, `make ir-report` | Power from gate-level activity, and the IR drop of both levels at 1.25 times full load |
| `make power-breakdown` | The top's own power by cell kind, band, unit and `dq_*` wire, from what `make power-report` left |
| `make top-release-picture`, `make top-clock-picture` | Pictures of the routed top with its blocks outlined, and of its clock network |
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
