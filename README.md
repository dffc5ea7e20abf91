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

![The top of release 1.3: eight tiles in a row with the north band and its three SRAMs above them, the spine band and the dq_* ports along the south edge](runs/pictures/top-09-blocks.png)

![The clock network of release 1.3's top, its nets coloured by routing rule: trunks and tile branches at twice the width and spacing, the trees above the leaves at twice the spacing, the leaves at the default rule](runs/pictures/top-09-clock.png)

## Status

**Release 1.3** is commit `0d33c58`. It measures the crosstalk of both
levels and changes the layout where that measurement asked for it, with the
RTL unchanged. Sign-off grounds every coupling capacitance once; the project
now also times each level with every coupling capacitance taken twice on
the late side and not at all on the early side (`make crosstalk`, method in
[doc/plan.rst](doc/plan.rst), Crosstalk). On release 1.2 that bound read the
top's spine 241 ps short of its setup ([runs/xtalk-01.rst](runs/xtalk-01.rst)).
Every clock net above the leaves now has twice the minimum spacing, the
top's long nets too, and both levels' ECO stages repair against the bound on
wires extracted as sign-off extracts them ([runs/xtalk-02.rst](runs/xtalk-02.rst)).
`make signoff` ran in one invocation from a clean checkout of commit `a245af4`
([runs/release-1.3.rst](runs/release-1.3.rst)): both levels give **SIGNOFF
PASS**, every own check passes or is open on the pending list, and `signoff
run --release` passed on both levels before `make handoff` wrote the
hand-off views.

Three things stay open, on [signoff/pending](signoff/pending). The crosstalk
bound is not met at any level: the tile misses setup by 22.4 ps, and the top
and the flat chip miss setup and hold by up to 94 ps, mostly on paths
between the register tree and the tiles, whose clock trees share nothing
below the port. Two tiles draw 30.2% of full load against the release's
target of 30%. And the top's own cells draw 18.18 mW against the release's
18.0 mW: the ECO's round under the bound sized port and repair
buffers, many of them super-low-threshold cells, for the coupled load.

All figures come from the runs named. Release 1.3's layouts are tile DEF
`7057510` and top DEF `d54b2d0`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS, 26 checks (27 with `--release`) | release-1.3, `a245af4` |
| Sign-off, top | SIGNOFF PASS | PASS, 28 checks (29 with `--release`) | release-1.3, `a245af4` |
| Throughput | 2,048 bits a cycle, 2.25 Tb/s | 2,048 bits a cycle, 2,253 Gb/s | release-1.3, `a245af4` (bench `workload`) |
| Latency, address to every output | at most 12 cycles, equal for all pins | 8 cycles for every pin | release-1.3, `a245af4` (bench) |
| Setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 0 | tile +45.8 ps, top +35.2 ps | release-1.3, `a245af4` |
| Hold at FF, 8 ps | 0 | tile +12.1 ps, top +11.8 ps | release-1.3, `a245af4` |
| Crosstalk bound, setup at SS, every mode | 0 (release target) | tile -22.4 ps, top -86.3 ps, flat -93.7 ps (open) | `make crosstalk`, release-1.3, `a245af4` |
| Crosstalk bound, hold at FF, every mode | 0 (release target) | tile +4.4 ps, top -64.8 ps, flat -91.7 ps (open) | same run |
| Crosstalk bound, slew and capacitance at SS | no limit broken (release target) | none broken at any level (19.8 ps of slew slack on the tile and flat, 31.7 ps at the top) | same run |
| Flat timing, 8 tiles in the top, 3 modes, SS and FF | 0 | setup +10.2 ps, hold +12.5 ps; across a tile edge +112.5 ps and +50.2 ps | `make flat-timing`, release-1.3, `a245af4` |
| Port skew (sign-off, top's registers) | 5% or 30 ps | 21.6 ps | release-1.3, `a245af4` |
| Port registers, flat, every mode (own check) | 5% of the period, 45.5 ps | 26.1 ps at SS, 9.8 ps at FF in func, shift and mbist; `axi_clk` +13.5 ps and -4.7 ps from `clk` | `make clock-skew`, release-1.3, `a245af4` |
| Tile outline and utilization | 3:1, 50% of finished cells, die at most 6,700 um2 | 139.32 x 46.44 um (6,470 um2), 3,100.6 um2 of cells in 6,073.4 um2 of core, 51.4% | release-1.3, `a245af4` |
| Top outline | die at most 201,000 um2, channels at most 12 um | 1,190.592 x 164.700 um (196,091 um2), channels 8.06 um and 11.94 um | release-1.3, `a245af4`, `make top-check` |
| Routing layers | tile M1-M6, top to M7, M8 and M9 power | met | release-1.3, `a245af4` (routing) |
| Static IR drop at full load | tile 0.8%, top 1.6% | tile 0.31%, top 0.99% (6.21 mV) | release-1.3, `a245af4` |
| Static IR drop at 1.25 times full load, both levels | 3% a rail | VDD 1.61% (tile 0.38% plus top 1.23%), VSS 1.30% | `make ir-report`, release-1.3, `a245af4` |
| Idle standard-cell power | at most 15% of full load | 4.3% (4.8 mW of 111.5 mW) | `make power-report`, release-1.3, `a245af4` |
| Two tiles active, tiles 0 and 1 | at most 35% of full load (30% for the release) | 30.2% (33.7 mW of 111.5 mW), over the release's 30% (pending) | same run |
| Two tiles active, every pair | at most 35% of full load | 29.2% to 32.1%, the worst 0x84 (tiles 2 and 7, 35.8 mW) | `make power-pairs`, release-1.3, `a245af4` |
| Random data against full load | reported; over 1.25 breaks the IR margin | 0.89 times | `make power-report`, release-1.3, `a245af4` |
| SLVT share | at most 32% of cells | 3.23% of the chip, 0% in the tiles | `make slvt-share`, release-1.3, `a245af4` |
| Flip-flops behind clock gates | at least 92% | 98.69% (28,230 of 28,605) | `make gating-share`, release-1.3, `a245af4` |
| Scan shift, every chain | all 37 chains | 4 tile chains and 37 top chains shift with their length and parity | `make scan-shift`, release-1.3, `a245af4` |
| RUNBIST on the final netlists | status read on TDO | status 0001 (done, no SRAM failing) on TDO, and each SRAM with a stuck bit reported alone, on RTL and the netlists at SS and FF | `make bist-gates`, release-1.3, `a245af4` |
| Mutants | 85% and 70% | tile 100% and 100%, top 100% and 100% | release-1.3, `a245af4` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 98.8% and 93.2% | release-1.3, `a245af4` |

## Release 1.3 against release 1.2

Release 1.2's figures come from its release run at `fe15fdf` and, for the
crosstalk bound, from `make crosstalk` on its layouts (tile DEF `fe6fd894`,
top DEF `c9bc8eb0`, xtalk-01); release 1.3's from the release-1.3 run at
`a245af4`.

| Figure | Target of 1.3 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Crosstalk bound, tile: setup at SS, hold at FF | at least 0 | -41.4 ps, -2.5 ps | -22.4 ps, +4.4 ps (open) |
| Crosstalk bound, top alone | at least 0 | -241.1 ps, -62.3 ps | -86.3 ps, -64.8 ps (open) |
| Crosstalk bound, flat | at least 0 | -241.1 ps, -89.6 ps | -93.7 ps, -91.7 ps (open) |
| Slew or capacitance limits broken at SS under the bound | none | 17 slew limits at the top and flat, worst -60.4 ps | none |
| Top setup at SS, hold at FF (sign-off) | at least +20 ps, +10 ps | +36.5 ps, +11.0 ps | +35.2 ps, +11.8 ps |
| Tile setup and hold (sign-off) | +40 ps and +10 ps if changed | +45.6 ps, +11.6 ps | +45.8 ps, +12.1 ps (changed) |
| Flat timing, setup and hold | pass | +2.4 ps, +11.8 ps | +10.2 ps, +12.5 ps |
| Top's own standard cells at full load | at most 18.0 mW | 15.76 mW | 18.18 mW (open) |
| Two tiles (0x03) against full load | at most 30% | 29.9% | 30.2% (open) |
| Two tiles, worst pair | at most 35% | 31.5% (0x84) | 32.1% (0x84) |
| Idle against full load | at most 15% | 3.5% | 4.3% |
| Flip-flops behind clock gates | at least 92% | 98.69% | 98.69% |
| SLVT share of the chip | at most 32% | 0.95% | 3.23% |
| IR at 1.25 times full load, VDD and VSS | at most 3% | 1.59%, 1.28% | 1.61%, 1.30% |
| Port registers from their mean, flat, SS and FF | at most 45.5 ps | 34.5 ps, 10.5 ps | 26.1 ps, 9.8 ps |
| `dq_*` hold at FF against the reference's early and late arrival, sign-off's reading | reported | +57.8 ps, about +0.5 ps | +63.4 ps, -3.5 ps |
| The same under the bound | reported | not read | +75.2 ps, -83.6 ps |
| Clock nets' coupling share (mean) and worst pulse estimate | reported | top trunks 26.8%, leaves 27.3%; 52.1% of the supply | top trunks 29.6%, leaves 29.7%; 49.7% |
| Head-to-branch nets' coupling share, mean and worst (`make spine-wires`) | reported | 44.7%, 88.5% | 30.5%, 91.6% |
| Top's placed cells | reported | 25,124 | 26,079 |
| Repair buffers, port buffers, hold cells | reported | 4,034, 4,212, 5,307 | 3,793, 4,262, 6,486 |
| Clock tree buffers of the top (tree and branches) | reported | 507 and 101 | 504 and 105 |
| Top's power by group at full load: clock, registers, logic, leakage | reported | 3.39, 3.62, 8.49, 0.26 mW | 3.53, 3.58, 10.37, 0.70 mW |
| Mean clock latency of the top (sign-off) | reported | 719 ps | 889 ps |

Release 1.3 closes none of the bound's levels. It takes the top's worst
setup under the bound from -241 ps to -86 ps and the tile's from -41 ps to
-22 ps, and breaks no slew limit under it where release 1.2 broke 17. What
is left sits on paths between the top's register tree and the tiles, whose
trees share no clock path below the port (doc/plan.rst, Clock distribution),
and on the tile's internal paths, where each reroute took back what a round
of repair had gained. The repair under the bound costs power: the top's own
cells rose from 15.76 to 18.18 mW, mostly in port and repair buffers and
their leakage, and two tiles from 29.9% to 30.2% of full load.

## Release history

| Release | Commit | What it brought | Record |
|---|---|---|---|
| 1.3 | `0d33c58` | Crosstalk bound measured on every level; clock nets and long nets spaced, ECOs repairing against the bound on sign-off's extraction; the bound itself and two tiles at 30% still open | [runs/release-1.3.rst](runs/release-1.3.rst) |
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
inputs again ([runs/release-1.2.rst](runs/release-1.2.rst)). Release 1.3's
ran whole at its second start: the first was stopped by hand in the tile's
sign-off when a build of the same layouts beside it showed the top's
detailed routing stopping on M7 ([runs/release-1.3.rst](runs/release-1.3.rst)).

RTL freeze: the RTL was frozen at commit `d405905` (three data registers a
pin). Release 1.1 changed it once, with its reason from a report: the spine
head of commit `55550e5` (power-02). Releases 1.2 and 1.3 do not change it. The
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
spine-wires and flat-SPEF self-tests, and the early sign-off runs of both
levels.

| Command | What it does |
|---|---|
| `make test` | The CI checks; 34 minutes on a clean clone of commit `6884abf` with an empty HOME and 4 sign-off jobs ("15 passed, 0 failed") |
| `make signoff` | Every level from a clean checkout to GDS, both levels' recorded sign-off runs, then the project's own checks; 3 hours 56 minutes with `TILE_SIGNOFF_JOBS=10 TOP_SIGNOFF_JOBS=10 GATE_POWER_THREADS=8` at commit `a245af4`, beside other runs ("20 passed, 1 open on the pending list, 0 failed") |
| `make power-report`, `make ir-report` | Power from gate-level activity, and the IR drop of both levels at 1.25 times full load |
| `make power-breakdown` | The top's own power by cell kind, band, unit and `dq_*` wire, from what `make power-report` left |
| `make power-pairs`, `make pair-bench` | Power of the two-tile workload on every pair of tiles (`PAIR_TILES`) on the final netlists, and the pair bench at RTL |
| `make crosstalk`, `make crosstalk-selftest` | The crosstalk bound of the tile alone, the top alone and flat in every mode, from each level's sign-off parasitics; its self-test on the built tile |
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
