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

![The top of release 1.3, whose placement and wires release 1.3.1 keeps: eight tiles in a row with the north band and its three SRAMs above them, the spine band and the dq_* ports along the south edge](runs/pictures/top-09-blocks.png)

![The clock network of release 1.3's top, its nets coloured by routing rule: trunks and tile branches at twice the width and spacing, the trees above the leaves at twice the spacing, the leaves at the default rule](runs/pictures/top-09-clock.png)

## Status

**Release 1.3.1** is commit `cca3739`. It is release 1.3 with one change to
the top's ECO: after its repair rounds, data-path cells go one threshold up
wherever the crosstalk bound still leaves 4 ps of setup through them, with
the synchronizers and the other glitch-sensitive nets' cells held
([doc/plan.rst](doc/plan.rst), Clock gating and power;
[runs/power-04.rst](runs/power-04.rst)). The round of the ECO that repairs
against the bound had put in super-low-threshold buffers where the finished
layout does not need them; the recovery halves them, and the two power targets that release 1.3
missed are met: the top's own cells draw 17.31 mW (target 18.0 mW) and two
tiles 29.9% of full load (target 30%). The tile, the placement and every
wire are release 1.3's. `make signoff` ran in one invocation from a clean
checkout of commit `7f67d2e`
([runs/release-1.3.1.rst](runs/release-1.3.1.rst)): both levels give
**SIGNOFF PASS**, every own check passes or is open on the pending list, and
`signoff run --release` passed on both levels before `make handoff` wrote the
hand-off views.

Release 1.3 measured the crosstalk of both levels: sign-off grounds every
coupling capacitance once, and the project also times each level with every
coupling capacitance taken twice on the late side and not at all on the
early side (`make crosstalk`, method in [doc/plan.rst](doc/plan.rst),
Crosstalk). In release 1.3.1 that bound stayed open on its pending list: the
tile missed setup by 22.4 ps, and the top and the flat chip missed setup and
hold by up to 94 ps, on paths between the register tree and the tiles, whose
clock trees share nothing below the port. On the paths from the branch
registers into the tiles the bound missed setup and hold at once, so no
delay could mend them
([runs/xtalk-03.rst](runs/xtalk-03.rst)); spacing the tile's critical nets
made its miss worse ([runs/xtalk-04.rst](runs/xtalk-04.rst)). Also open:
design review rows S21 (the `dq_*` hold against the reference's late
arrival, reported), S24 (hold under the bound, analysed in xtalk-03, not
fixed), S25 (glitches on quiet data nets, estimated on release 1.3.1's
layouts in [runs/xtalk-06.rst](runs/xtalk-06.rst) and not fixed), S28 (the
factor of two against slow edges), S29 (coupling across the tile edge) and
S30 (the pulse estimate's assumed edge), the last three not analysed
further in 1.3.1, and
S32 to S36, which rest on the release run's checks
([doc/design_review.rst](doc/design_review.rst)).

**Work toward release 1.4** is on main, and no release run has been made
on it yet. The top's clock is now one tree of BUFx12f stages from the port
to a tap beside each tile's clock pin. Each tile and the spine's branch
under it hang from the same tap, so the paths between them share their
clock down to the tap, and the rest of the top's registers hang from the
tree's top node ([doc/plan.rst](doc/plan.rst), Clock distribution). The
tile sizes its drivers for the coupled load before routing
([runs/tile-08.rst](runs/tile-08.rst)), and so does the top. On the trial
layouts ([runs/top-09.rst](runs/top-09.rst),
[runs/xtalk-08.rst](runs/xtalk-08.rst)) the crosstalk bound reads setup
+1.3 ps and hold +2.1 ps on the top alone (trial p3, main's flow), against
-86.3 and -64.8 ps on release 1.3.1. Flat it reads setup +1.3 ps and hold
-0.56 ps (-12.7 ps in shift) on one input from `scan_in` into a tile, where
the check credits no shared clock, against -93.7 and -91.7 ps.
The tile alone reads +10.1 ps and +3.1 ps, with sign-off PASS at +57.7 and
+12.4 ps. Still open are that input's flat hold, a release run, and the coupled
pulses on 198 of the top's data nets and 245 of the tile's
([runs/xtalk-06.rst](runs/xtalk-06.rst)). Twice the spacing from 30 um of
span took the top's from 522 to 198, and spacing in the ECO was tried and
not kept ([runs/xtalk-07.rst](runs/xtalk-07.rst)). The bound's loss on
release 1.3.1 is split into its clock and data parts in
[runs/xtalk-05.rst](runs/xtalk-05.rst).

![The clock network of trial t10: the tree to the taps at twice the width and spacing in cyan, a row a level above the tiles, the taps and the roots of the register trees marked in yellow](runs/pictures/top-10-clock.png)

All figures come from the runs named. Release 1.3.1's layouts are tile DEF
`7057510` and top DEF `456e6e82`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS, 26 checks (27 with `--release`) | release-1.3.1, `7f67d2e` |
| Sign-off, top | SIGNOFF PASS | PASS, 28 checks (29 with `--release`) | release-1.3.1, `7f67d2e` |
| Throughput | 2,048 bits a cycle, 2.25 Tb/s | 2,048 bits a cycle, 2,253 Gb/s | release-1.3.1, `7f67d2e` (bench `workload`) |
| Latency, address to every output | at most 12 cycles, equal for all pins | 8 cycles for every pin | release-1.3.1, `7f67d2e` (bench) |
| Setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 0 | tile +45.8 ps, top +35.4 ps | release-1.3.1, `7f67d2e` |
| Hold at FF, 8 ps | 0 | tile +12.1 ps, top +13.3 ps | release-1.3.1, `7f67d2e` |
| Crosstalk bound, setup at SS, every mode | 0 (release target) | tile -22.4 ps, top -86.3 ps, flat -93.7 ps (open) | `make crosstalk`, release-1.3.1, `7f67d2e` |
| Crosstalk bound, hold at FF, every mode | 0 (release target) | tile +4.4 ps, top -64.8 ps, flat -91.7 ps (open) | same run |
| Crosstalk bound, slew and capacitance at SS | no limit broken (release target) | none broken at any level (19.8 ps of slew slack on the tile, 18.7 ps at the top and flat) | same run |
| Coupled pulse on data nets into registers, clock gates, SRAMs and tiles (estimate without timing windows) | under half the supply | tile 71.6%, 169 nets over; top 82.1%, 562 nets over (not met, open on the pending list) | `make crosstalk-pulses`, xtalk-06, `2fff1da` on release 1.3.1's layouts |
| Same, on main's flow (trial, no release run) | under half the supply | tile 70.2%, 245 nets over; top 77.1%, 198 nets over (open) | `make crosstalk-pulses`, xtalk-08 trial p3, `577fbf5` |
| Crosstalk bound on main's flow (trial, no release run): setup at SS, hold at FF | at least 0 | tile +10.1 ps, +3.1 ps; top +1.3 ps, +2.1 ps; flat +1.3 ps, -0.56 ps (-12.7 ps in shift, one input, open) | `make crosstalk`: tile-08 `6d53704`; top and flat xtalk-08 trial p3 `577fbf5` |
| Flat timing, 8 tiles in the top, 3 modes, SS and FF | 0 | setup +10.4 ps, hold +12.5 ps; across a tile edge +112.5 ps and +50.2 ps | `make flat-timing`, release-1.3.1, `7f67d2e` |
| Port skew (sign-off, top's registers) | 5% or 30 ps | 21.6 ps | release-1.3.1, `7f67d2e` |
| Port registers, flat, every mode (own check) | 5% of the period, 45.5 ps | 26.1 ps at SS, 9.8 ps at FF in func, shift and mbist; `axi_clk` +13.5 ps and -4.7 ps from `clk` | `make clock-skew`, release-1.3.1, `7f67d2e` |
| Tile outline and utilization | 3:1, 50% of finished cells, die at most 6,700 um2 | 139.32 x 46.44 um (6,470 um2), 3,100.6 um2 of cells in 6,073.4 um2 of core, 51.4% | release-1.3.1, `7f67d2e` |
| Top outline | die at most 201,000 um2, channels at most 12 um | 1,190.592 x 164.700 um (196,091 um2), channels 8.06 um and 11.94 um | release-1.3.1, `7f67d2e`, `make top-check` |
| Routing layers | tile M1-M6, top to M7, M8 and M9 power | met | release-1.3.1, `7f67d2e` (routing) |
| Static IR drop at full load | tile 0.8%, top 1.6% | tile 0.31%, top 0.99% (6.21 mV) | release-1.3.1, `7f67d2e` |
| Static IR drop at 1.25 times full load, both levels | 3% a rail | VDD 1.61% (tile 0.38% plus top 1.23%), VSS 1.30% | `make ir-report`, release-1.3.1, `7f67d2e` |
| Idle standard-cell power | at most 15% of full load | 3.9% (4.4 mW of 110.7 mW) | `make power-report`, release-1.3.1, `7f67d2e` |
| Two tiles active, tiles 0 and 1 | at most 35% of full load (30% for the release) | 29.9% (33.1 mW of 110.7 mW) | same run |
| Top's own standard cells at full load | 18.0 mW (release target) | 17.31 mW (leakage 0.38 mW) | same run |
| Two tiles active, every pair | at most 35% of full load | 28.9% to 31.7%, the worst 0x84 (tiles 2 and 7, 35.1 mW) | `make power-pairs`, release-1.3.1, `7f67d2e` |
| Random data against full load | reported; over 1.25 breaks the IR margin | 0.89 times | `make power-report`, release-1.3.1, `7f67d2e` |
| SLVT share | at most 32% of cells | 1.62% of the chip (3,151 cells at the top), 0% in the tiles | `make slvt-share`, release-1.3.1, `7f67d2e` |
| Flip-flops behind clock gates | at least 92% | 98.69% (28,230 of 28,605) | `make gating-share`, release-1.3.1, `7f67d2e` |
| Scan shift, every chain | all 37 chains | 4 tile chains and 37 top chains shift with their length and parity | `make scan-shift`, release-1.3.1, `7f67d2e` |
| RUNBIST on the final netlists | status read on TDO | status 0001 (done, no SRAM failing) on TDO, and each SRAM with a stuck bit reported alone, on RTL and the netlists at SS and FF | `make bist-gates`, release-1.3.1, `7f67d2e` |
| Mutants | 85% and 70% | tile 100% and 100%, top 100% and 100% | release-1.3.1, `7f67d2e` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 98.8% and 93.2% | release-1.3.1, `7f67d2e` |

The tile's utilization counts its 743 tap cells (21.7 um2) with the
3,100.6 um2 of logic cells, as sign-off's utilization figure and the
floorplan check (`flow/check_floorplan.py`, which sums every cell of the
placed DEF) both do: 3,122.3 um2 of the 6,073.4 um2 core is 51.4%. The
logic cells alone are 51.05% of the core. Neither figure counts fill or
decap cells.

## Releases 1.3 and 1.3.1 against release 1.2

Release 1.2's figures come from its release run at `fe15fdf` and, for the
crosstalk bound, from `make crosstalk` on its layouts (tile DEF `fe6fd894`,
top DEF `c9bc8eb0`, xtalk-01); release 1.3's from the release-1.3 run at
`a245af4`, and release 1.3.1's from the release-1.3.1 run at `7f67d2e`.

| Figure | Target of 1.3 | Release 1.2 | Release 1.3 | Release 1.3.1 |
|---|---|---|---|---|
| Crosstalk bound, tile: setup at SS, hold at FF | at least 0 | -41.4 ps, -2.5 ps | -22.4 ps, +4.4 ps (open) | -22.4 ps, +4.4 ps (open) |
| Crosstalk bound, top alone | at least 0 | -241.1 ps, -62.3 ps | -86.3 ps, -64.8 ps (open) | -86.3 ps, -64.8 ps (open) |
| Crosstalk bound, flat | at least 0 | -241.1 ps, -89.6 ps | -93.7 ps, -91.7 ps (open) | -93.7 ps, -91.7 ps (open) |
| Slew or capacitance limits broken at SS under the bound | none | 17 slew limits at the top and flat, worst -60.4 ps | none | none (slew slack 18.7 ps) |
| Top setup at SS, hold at FF (sign-off) | at least +20 ps, +10 ps | +36.5 ps, +11.0 ps | +35.2 ps, +11.8 ps | +35.4 ps, +13.3 ps |
| Tile setup and hold (sign-off) | +40 ps and +10 ps if changed | +45.6 ps, +11.6 ps | +45.8 ps, +12.1 ps (changed) | +45.8 ps, +12.1 ps (as 1.3) |
| Flat timing, setup and hold | pass | +2.4 ps, +11.8 ps | +10.2 ps, +12.5 ps | +10.4 ps, +12.5 ps |
| Top's own standard cells at full load | at most 18.0 mW | 15.76 mW | 18.18 mW (missed) | 17.31 mW |
| Two tiles (0x03) against full load | at most 30% | 29.9% | 30.2% (missed) | 29.9% |
| Two tiles, worst pair | at most 35% | 31.5% (0x84) | 32.1% (0x84) | 31.7% (0x84) |
| Idle against full load | at most 15% | 3.5% | 4.3% | 3.9% |
| Flip-flops behind clock gates | at least 92% | 98.69% | 98.69% | 98.69% |
| SLVT share of the chip | at most 32% | 0.95% | 3.23% | 1.62% |
| IR at 1.25 times full load, VDD and VSS | at most 3% | 1.59%, 1.28% | 1.61%, 1.30% | 1.61%, 1.30% |
| Port registers from their mean, flat, SS and FF | at most 45.5 ps | 34.5 ps, 10.5 ps | 26.1 ps, 9.8 ps | 26.1 ps, 9.8 ps |
| `dq_*` hold at FF against the reference's early and late arrival, sign-off's reading | reported | +57.8 ps, about +0.5 ps | +63.4 ps, -3.5 ps | +68.3 ps, +1.5 ps |
| The same under the bound | reported | not read | +75.2 ps, -83.6 ps | +75.2 ps, -83.6 ps |
| Clock nets' coupling share (mean) and worst pulse estimate | reported | top trunks 26.8%, leaves 27.3%; 52.1% of the supply | top trunks 29.6%, leaves 29.7%; 49.7% | as 1.3 (same wires) |
| Head-to-branch nets' coupling share, mean and worst (`make spine-wires`) | reported | 44.7%, 88.5% | 30.5%, 91.6% | 30.5%, 91.6% (same wires) |
| Top's placed cells | reported | 25,124 | 26,079 | 26,079 |
| Repair buffers, port buffers, hold cells | reported | 4,034, 4,212, 5,307 | 3,793, 4,262, 6,486 | 3,793, 4,262, 6,486 |
| Clock tree buffers of the top (tree and branches) | reported | 507 and 101 | 504 and 105 | 504 and 105 |
| Top's power by group at full load: clock, registers, logic, leakage | reported | 3.39, 3.62, 8.49, 0.26 mW | 3.53, 3.58, 10.37, 0.70 mW | 3.53, 3.58, 9.81, 0.38 mW |
| Mean clock latency of the top (sign-off) | reported | 719 ps | 889 ps | 889 ps |

Release 1.3 closes none of the bound's levels. It takes the top's worst
setup under the bound from -241 ps to -86 ps and the tile's from -41 ps to
-22 ps, and breaks no slew limit under it where release 1.2 broke 17. What
is left sits on paths between the top's register tree and the tiles, whose
trees share no clock path below the port (doc/plan.rst, Clock distribution),
and on the tile's internal paths, where each reroute took back what a round
of repair had gained. Release 1.3's repair under the bound cost power: the
top's own cells rose from 15.76 to 18.18 mW, mostly in port and repair
buffers and their leakage, and two tiles from 29.9% to 30.2% of full load.
Release 1.3.1 takes back 0.87 mW of it with other threshold flavours alone
(leakage 0.70 to 0.38 mW, the logic's dynamic power 10.37 to 9.81 mW) and
leaves every wire, every bound figure and the sign-off margins where they
were; the top's slew slack under the bound fell from 31.7 to 18.7 ps. The
top's clock latency rose in release 1.3 because the tree builder made the
register tree three to four levels deeper on release 1.3's placement
([runs/top-08.rst](runs/top-08.rst)).

## Release history

| Release | Commit | What it brought | Record |
|---|---|---|---|
| 1.3.1 | `cca3739` | Leakage recovery at the end of the top's ECO; top 18.18 to 17.31 mW, two tiles 30.2% to 29.9%, SLVT cells at the top 6,278 to 3,151, wires and timing as 1.3; the crosstalk bound still open | [runs/release-1.3.1.rst](runs/release-1.3.1.rst) |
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
Release 1.3.1's ran whole at its third start: the first two were stopped by
hand in the tile's flow and sign-off when a reading of the plan found two
faults in the new recovery, which commit `7f67d2e` mends
([runs/release-1.3.1.rst](runs/release-1.3.1.rst)).

RTL freeze: the RTL was frozen at commit `d405905` (three data registers a
pin). Release 1.1 changed it once, with its reason from a report: the spine
head of commit `55550e5` (power-02). Releases 1.2, 1.3 and 1.3.1 do not change it. The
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
| `make crosstalk`, `make crosstalk-selftest` | The crosstalk bound of the tile alone, the top alone and flat in every mode, from each level's sign-off parasitics, and the coupled pulses on clock and data nets; its self-test on the built tile and on a hand-written SPEF |
| `make crosstalk-pulses` | The coupled pulses alone, on the clock and data nets of the tile and the top (about a minute) |
| `make crosstalk-split`, `make coupling-layers` | The crosstalk bound's loss on the worst paths of each missing class split into its clock and data parts by net, and the coupling of clock and named data nets split by layer (`XS_*` variables name the inputs) |
| `checks/clock_unshared.py LOGS` | Each class's clock delay past the last pin that launch and capture share, from the session logs of `make crosstalk` |
| `make spine-wires` | The spine's wires on the final top: length by layer, extracted R and C a micron, coupling shares, repeaters by class, and how far a repeater can drive at SS |
| `make top-release-picture`, `make top-clock-picture` | Pictures of the routed top with its blocks outlined, and of its clock network |
| `make bist-gates` | RUNBIST through the TAP on the final netlists |
| `make handoff`, `make handoff-bad` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, and SDC for each corner and mode) in `build/handoff/`, and the read-back of the constraints failing on a bad input |
| `make bench` | The twelve runs of the top-level testbench in Verilator (the `bist` run ends with RUNBIST replaced in a slow Update-IR) |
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
