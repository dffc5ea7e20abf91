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

![The top of release 1.2: eight tiles in a row with the north band and its three SRAMs above them, the spine band and the dq_* ports along the south edge](runs/pictures/top-08-blocks.png)

## Status

**Release 1.2** is commit `5ee1c8a`. It finds and removes the cause of the
top's repeaters, with the RTL and the tile of release 1.1 unchanged
([runs/spine-01.rst](runs/spine-01.rst), [runs/spine-02.rst](runs/spine-02.rst)).
The router's repair had cured nearly every net into or beside the tiles
against crosstalk, which no limit asks for, and put a repeater every 23 to
35 um along the spine and on every `dq_*` wire. The cures now run only on
the nets where a glitch does harm. `make signoff` ran in one invocation from a
clean checkout of commit `fe15fdf` ([runs/release-1.2.rst](runs/release-1.2.rst)):
both levels give **SIGNOFF PASS** and every own check passes. `signoff run
--release` then passed on both levels, and `make handoff` wrote the hand-off
views from the same layouts. Every target of the specification and of the
release is met, for every pair of tiles too. Noise was not analysed, and three
rows of the design review stay open (S17, S19 and S21, below).

All figures come from the runs named. Release 1.2's layouts are tile DEF
`fe6fd894` (unchanged since release 1.0) and top DEF `c9bc8eb0`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS, 26 checks (27 with `--release`) | release-1.2, `fe15fdf` |
| Sign-off, top | SIGNOFF PASS | PASS, 28 checks (29 with `--release`) | release-1.2, `fe15fdf` |
| Throughput | 2,048 bits a cycle, 2.25 Tb/s | 2,048 bits a cycle, 2,253 Gb/s | release-1.2, `fe15fdf` (bench `workload`) |
| Latency, address to every output | at most 12 cycles, equal for all pins | 8 cycles for every pin | release-1.2, `fe15fdf` (bench) |
| Setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 0 | tile +45.6 ps, top +36.5 ps | release-1.2, `fe15fdf` |
| Hold at FF, 8 ps | 0 | tile +11.6 ps, top +11.0 ps | release-1.2, `fe15fdf` |
| Flat timing, 8 tiles in the top, 3 modes, SS and FF | 0 | setup +2.4 ps, hold +11.8 ps; across a tile edge +109.1 ps and +32.8 ps | `make flat-timing`, release-1.2, `fe15fdf` |
| Port skew (sign-off, top's registers) | 5% or 30 ps | 17.6 ps | release-1.2, `fe15fdf` |
| Port registers, flat, every mode (own check) | 5% of the period, 45.5 ps | 34.5 ps at SS, 10.5 ps at FF in func, shift and mbist; `axi_clk` +4.9 ps and -10.8 ps from `clk` | `make clock-skew`, release-1.2, `fe15fdf` |
| Tile outline and utilization | 3:1, 50% of finished cells, die at most 6,700 um2 | 139.32 x 46.44 um (6,470 um2), 3,048.7 um2 of cells in 6,073.4 um2 of core, 50.2% | release-1.2, `fe15fdf` (tile as in 1.0) |
| Top outline | die at most 201,000 um2, channels at most 12 um | 1,190.592 x 164.700 um (196,091 um2), channels 8.06 um and 11.94 um | release-1.2, `fe15fdf`, `make top-check` |
| Routing layers | tile M1-M6, top to M7, M8 and M9 power | met | release-1.2, `fe15fdf` (routing) |
| Static IR drop at full load | tile 0.8%, top 1.6% | tile 0.31%, top 0.97% (6.10 mV) | release-1.2, `fe15fdf` |
| Static IR drop at 1.25 times full load, both levels | 3% a rail | VDD 1.59% (tile 0.38% plus top 1.21%), VSS 1.28% | `make ir-report`, release-1.2, `fe15fdf` |
| Idle standard-cell power | at most 15% of full load | 3.5% (3.8 mW of 108.0 mW) | `make power-report`, release-1.2, `fe15fdf` |
| Two tiles active, tiles 0 and 1 | at most 35% of full load | 29.9% (32.3 mW of 108.0 mW) | same run |
| Two tiles active, every pair | at most 35% of full load | 28.6% to 31.5%, the worst 0x84 (tiles 2 and 7, 34.1 mW) | `make power-pairs` on the same layouts, built at `fe15fdf` outside the release checkout ([runs/release-1.2.rst](runs/release-1.2.rst)) |
| Random data against full load | reported; over 1.25 breaks the IR margin | 0.89 times | `make power-report`, release-1.2, `fe15fdf` |
| SLVT share | at most 32% of cells | 0.95% of the chip, 0% in the tiles | `make slvt-share`, release-1.2, `fe15fdf` |
| Flip-flops behind clock gates | at least 92% | 98.69% (28,230 of 28,605) | `make gating-share`, release-1.2, `fe15fdf` |
| Cells | tile 26,000 and top 14,000 planned | tile 17,195 and top 11,036 synthesized; tile 20,317 and top 25,124 placed | release-1.2, `fe15fdf` |
| Scan shift, every chain | all 37 chains | 4 tile chains and 37 top chains shift with their length and parity | `make scan-shift`, release-1.2, `fe15fdf` |
| RUNBIST on the final netlists | status read on TDO | status 0001 (done, no SRAM failing) on TDO, and each SRAM with a stuck bit reported alone, on RTL and the netlists at SS and FF | `make bist-gates`, release-1.2, `fe15fdf` |
| Mutants | 85% and 70% | tile 100% and 100%, top 100% and 100% | release-1.2, `fe15fdf` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 98.8% and 93.2% | release-1.2, `fe15fdf` |

## Release 1.2 against release 1.1

The targets of release 1.2 were measured by the project's own scripts on the
final layouts of each release, with the tile unchanged. Release 1.1's
figures come from its release run at `6f830b0`, from power-02, top-07 and
power-03 on its layouts (top DEF `12e9c285`), and from `make spine-wires` on
them (spine-01); release 1.2's from the release-1.2 run at `fe15fdf` and
`make power-pairs` on its layouts.

| Figure | Target of 1.2 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Top's own standard cells at full load | at most 18.0 mW | 21.49 mW | 15.76 mW |
| Two tiles (0x03) against full load | at most 30% | 31.1% | 29.9% |
| Two tiles, worst pair | at most 35% | 32.9% (0x84) | 31.5% (0x84) |
| Idle against full load | at most 15% | 4.4% | 3.5% |
| Flip-flops behind clock gates | at least 92% | 98.69% | 98.69% |
| SLVT share of the chip | at most 32% | 3.29% | 0.95% |
| IR at 1.25 times full load, VDD and VSS | at most 3% | 1.60%, 1.28% | 1.59%, 1.28% |
| Port registers from their mean, flat, SS and FF | at most 45.5 ps | 29.8 ps, 10.9 ps | 34.5 ps, 10.5 ps |
| Random data against full load | reported | 0.90 | 0.89 |
| Top setup at SS, hold at FF (sign-off) | at least +20 ps, +10 ps | +31.2 ps, +11.5 ps | +36.5 ps, +11.0 ps |
| Tile setup and hold (sign-off) | +40 ps and +10 ps if changed | +45.6 ps, +11.6 ps | unchanged |
| Flat timing, setup and hold | pass | +21.7 ps, +11.8 ps | +2.4 ps, +11.8 ps |
| Top's placed cells | reported | 36,233 | 25,124 |
| Repair buffers, port buffers, hold cells (by name) | reported | 15,846, 4,305, 4,193 | 4,034, 4,212, 5,307 |
| Register clock tree of `clk`, buffers and leaves (flow) | reported | 603, 483 | 472, 373 |
| Mean clock arrival at the top's registers, SS and FF (sign-off) | reported | 730 ps, 435 ps | 719 ps, 430 ps |
| Top's power by group at full load: clock, registers, logic, leakage | reported | 3.67, 3.29, 13.50, 1.02 mW | 3.39, 3.62, 8.49, 0.26 mW |
| Head-to-branch nets' coupling share, mean and worst (`make spine-wires`) | reported | 56.6%, 88.8% | 44.7%, 88.5% |

Release 1.2 meets both targets that release 1.1 missed. The top's own cells
draw 15.76 mW at full load and two tiles 29.9% of full load, because the
repair no longer cures the spine against crosstalk: its repair buffers fell
from 15,846 to 4,034 and from 9.38 to 2.84 mW, and the head's nets keep a
repeater every 69 um instead of every 29 um ([runs/spine-02.rst](runs/spine-02.rst)).
The register tree's leaves aim at a slew of 45 ps, which took the tree from
603 to 472 buffers. The hold cells grew from 4,193 to 5,307, since the ECO
stage keeps 12 ps of hold in hand and pads the input ports again; they draw
0.49 mW at full load. Flat timing passes with 2.4 ps of setup on the same
inputs, where the flat timer counts their budgets from the mean arrival of
every register, the tiles' included. Noise was not analysed, and the head's
nets still couple up to 88.5% of their capacitance to their neighbours. The
design review of the changed plan left three rows open (S17, S19 and S21 in
[doc/design_review.rst](doc/design_review.rst)): noise on clock nets, slews
read with the coupling grounded, and the `dq_*` hold read against the
reference register's early arrival.

## Release history

| Release | Commit | What it brought | Record |
|---|---|---|---|
| 1.2 | `5ee1c8a` | Noise cures only on glitch-sensitive nets, register tree leaves at 45 ps, every pair of tiles measured; top 21.5 to 15.8 mW, two tiles 31.1% to 29.9%, 36,233 to 25,124 placed cells | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.1 | `cf11fec` | Spine head by tile, outputs' hold left to sign-off, shallower clock branches; two tiles 33.6% to 31.1%, top 22.9 to 21.5 mW, 44,919 to 36,233 placed cells | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.0 | `8986519` | First signed-off release: both levels SIGNOFF PASS, every own check | [runs/release-1.0.rst](runs/release-1.0.rst) |

A clone of main carries no tags, so each release is named by its commit and
builds from it as it did. Release 1.0's `make signoff` did not pass in one
invocation (the top's first run failed `ir`, and the fixes and repeat run came
after it in the same checkout, [runs/top-05.rst](runs/top-05.rst)). Release
1.1's did at the second attempt from a new clean checkout, after the first
stopped on a file that a commit had renamed without its callers
([runs/release-1.1.rst](runs/release-1.1.rst)). Release 1.2's did at the
second attempt too: the first failed flat timing by 6.3 ps on an input path
that the tree stage had padded for hold, and the ECO stage now pads the
inputs again ([runs/release-1.2.rst](runs/release-1.2.rst)).

RTL freeze: the RTL was frozen at commit `d405905` (three data registers a
pin). Release 1.1 changed it once, with its reason from a report: the spine
head of commit `55550e5` (power-02). Release 1.2 does not change it. The
outlines are frozen with the limits' die-area goals:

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
command's lock, design, bench, coverage and mutant checks at both levels, the
tile's flow through placement with its floorplan check and its equivalence
proof, the review tests, the pair bench at RTL with its self-tests, the
spine-wires self-test, and the early sign-off runs of both levels.

| Command | What it does |
|---|---|
| `make test` | The CI checks; 32 minutes on a clean clone of commit `f86f9ab` with an empty HOME and 4 sign-off jobs, beside a sign-off run ("14 passed, 0 failed") |
| `make signoff` | Every level from a clean checkout to GDS, both levels' recorded sign-off runs, then the project's own checks; 1 hour 48 minutes with `TILE_SIGNOFF_JOBS=10 TOP_SIGNOFF_JOBS=10 GATE_POWER_THREADS=8` at commit `fe15fdf` ("19 passed, 0 failed") |
| `make power-report`, `make ir-report` | Power from gate-level activity, and the IR drop of both levels at 1.25 times full load |
| `make power-breakdown` | The top's own power by cell kind, band, unit and `dq_*` wire, from what `make power-report` left |
| `make power-pairs`, `make pair-bench` | Power of the two-tile workload on every pair of tiles (`PAIR_TILES`) on the final netlists, and the pair bench at RTL |
| `make spine-wires` | The spine's wires on the final top: length by layer, extracted R and C a micron, coupling shares, repeaters by class, and how far a repeater can drive at SS |
| `make top-release-picture`, `make top-clock-picture` | Pictures of the routed top with its blocks outlined, and of its clock network |
| `make bist-gates` | RUNBIST through the TAP on the final netlists |
| `make handoff`, `make handoff-bad` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, and SDC for each corner and mode) in `build/handoff/`, and the read-back of the constraints failing on a bad input |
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
