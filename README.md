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

![The top of release 1.5: eight tiles in a row with the north band and its three SRAMs above them, the spine band and the dq_* ports along the south edge](runs/pictures/top-12-blocks.png)

![The clock network of release 1.5's top: the tree from the port to a tap beside each tile's clock pin at twice the width and spacing, the taps and the roots of the register trees marked in yellow, the leaves at the default rule](runs/pictures/top-12-clock.png)

## Status

**Release 1.5** is commit `d510a7c`. It brings three repairs: the RUNBIST
request falls at the falling edge of `tck` in Update-IR, when the new
instruction becomes current; the core reset passes its synchronizer on both
edges, so that the AXI slave and every other register see it only at a
`clk` edge ([runs/reset-01.rst](runs/reset-01.rst)); and the supply bumps
stand on a square 50 um grid, 36 VDD and 36 VSS in a checkerboard
([runs/ir-01.rst](runs/ir-01.rst)). The top's ECO now times the reset
bypasses from `rst_n` and `axi_rst_n` in its functional rounds
([runs/xtalk-09.rst](runs/xtalk-09.rst)): the first release run of the
repairs, at `d3900ce`, failed the crosstalk bound at the top alone, where a
shift-mode round had mended the bypass by slowing functional paths
([runs/release-1.5-01.rst](runs/release-1.5-01.rst)). The tile is release
1.4's, bit for bit.

`make signoff` ran whole from a clean checkout of `d510a7c` in one
invocation, 3 hours 11 minutes ([runs/release-1.5.rst](runs/release-1.5.rst)):
both levels give **SIGNOFF PASS** and every own check passed, the crosstalk
check open only on rows of the pending list ("20 passed, 1 open on the
pending list, 0 failed"). The crosstalk bound (`make crosstalk`, every
coupling capacitance taken twice on the late side and not at all on the
early side; method in [doc/plan.rst](doc/plan.rst), Crosstalk) is met for
setup at every level and in every mode, flat included (tile +10.05 ps, top
+4.26 ps, flat +4.26 ps), and for hold by the tile (+3.07 ps), the top
(+1.78 ps) and every register path flat (+2.40 ps). `signoff run
--release` passed on both levels and `make handoff` wrote the hand-off
views (below the table).

**After release 1.5.** Release 1.5's top reads worse in `make crosstalk`
than the misses listed before it: 277 of the top's data nets with coupled
pulses at half the supply (198 listed) and the flat bound's hold from
`scan_in` into the tiles at -7.43 ps at FF and -6.49 ps at SS in func and
mbist (-0.56 and -1.94 ps listed). From commit `2e0f669` on, the crosstalk
check holds each pending row to the figures it was listed with, so `make
signoff` fails its crosstalk check on release 1.5's layout. The cause is
traced in [runs/xtalk-10.rst](runs/xtalk-10.rst):

* The flat hold misses: the tile reads 19.9 ps worse under the bound than
  its timing view, which the top's ECO cannot see, and release 1.4's flat
  reading was only 4.4 ps under the top's because the flat budget's
  reference register happened to stand 13.6 ps later than the top's. The
  top's ECO now times the scan inputs 20 ps early for hold and, in the
  functional mode, 60 ps late for setup (`17f1f1c`). With the hold margin
  alone (`6556ccd`), `make signoff` found `scan_in[11]` at -43.60 ps of
  setup flat at SS ([runs/release-1.6-01.rst](runs/release-1.6-01.rst));
  with both, release 1.5's routed top read every scan input at +6.96 ps of
  hold at FF and +29.74 ps of setup at SS flat in func (trial s2).
* The coupled pulses: the added nets are the table words that cross the
  tile row on M7, the top's only layer over the tiles, into the spine head.
  Their wires are the same on release 1.4's top, where hold cells that the
  ECO happened to put at the receivers made the long wires end at cells
  that the estimate does not judge. Spacing on M7, with or without a
  global-route adjustment, and repeaters on those nets each left the
  detailed router with hundreds of violations over the tiles (trials n1 to
  n5); the router names fewer wires over the tiles, wider channels or
  thinner straps as the cures, each a floorplan change. Trial s2's top
  has 276 such nets against the 198 held (`glitch:top:*`), and `make
  crosstalk` fails that row there; the floorplan cure follows below.

`make signoff` ran whole from a clean checkout of `c06a137`, the commit
with trial s2's ECO, in one invocation (1 hour 30 minutes,
[runs/release-1.6-02.rst](runs/release-1.6-02.rst)): both levels give
SIGNOFF PASS (top setup +46.4 ps, hold +11.5 ps), every own check but the
crosstalk check passed, and the crosstalk check failed. Flat under the
bound, func and mbist now meet setup (+0.82 ps) and hold (+2.41 ps at FF,
+11.00 ps at SS); shift reads -7.22 ps of hold on `scan_in[11]`, inside the
-12.7 ps held, but its row had been removed too early and is back, as held
at `2e0f669`, from the next commit on. Judged again against the restored
row, the same sessions fail only `glitch:top:*` (276 nets against 198). So
`make signoff` failed its crosstalk check on the table words' pulses at
`c06a137`, no `signoff run --release` or `make handoff` ran, and release
1.5 (`d510a7c`, top DEF `1f80fd1c`) stays the last release.

**The table words' crossing ([runs/xtalk-11.rst](runs/xtalk-11.rst)).**
The cure of `glitch:top:*` is in the top's floorplan and route (`f22dde5`).
With every M7 strap pair over the tiles in place (31.3% of M7's tracks
there with their clearance), the 610 nets that cross the tile row into
registers do not fit at three times the minimum spacing near the centre
channel (global route overflow of 9,129 tracks, trial c1). Over the tile
row within 55 um of the centre channel only one pair in four now stays;
those nets keep three times the minimum spacing on M7; the route stage's
global router counts the straps and keeps a quarter of the free tracks;
and an ECO round calls the detailed router a second time where the first
leaves violations, since rerouted crossing nets were left in pairs on one
M7 track across the row (trials p2 to p7). On that top (trial p8, top
DEF `42de7aad`) the pulse estimate reads 120 of the top's data nets over
half the supply, against 276 on `f2a0ff34` and the 198 held, and the ECO's
own report reads setup +26.4 ps and hold +11.9 ps. Moving the spine head
into the north band instead moved the congestion to the SRAMs (h1 to h3).
The patches of the trials that were not kept are in `runs/patches/`.
`make signoff` of commit `c3d5441` (the flow of `f22dde5` with its plan
notes) was started from a clean checkout at 11:58
([runs/release-1.7-01.rst](runs/release-1.7-01.rst)). It built the same
layouts (tile `e55ad425`, top `42de7aad`); when this was written the tile
had given SIGNOFF PASS and the top had passed 24 checks and failed none,
with drc and the rest of the top's run and all the own checks (crosstalk
among them) still to come, so no verdict of that run is recorded. Before it, `make signoff` of `849bbdf` (the
flow of release-1.6-02, top `f2a0ff34`) was stopped by hand in the top's
sign-off, whose tile part had passed, to run this one.

Also still open: coupled pulses on 245 of the tile's nets
(`glitch:tile:*`, as listed; [runs/xtalk-06.rst](runs/xtalk-06.rst),
[runs/xtalk-07.rst](runs/xtalk-07.rst), [runs/xtalk-08.rst](runs/xtalk-08.rst));
and design review rows S21, S24, S25, S28 to S30 and S39 to S50 as
[doc/design_review.rst](doc/design_review.rst) lists them.

The table below is release 1.5's.
All figures come from the runs named. Release 1.5's layouts are tile DEF
`e55ad425` and top DEF `1f80fd1c`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS, 26 checks (27 with `--release`) | release-1.5, `d510a7c` |
| Sign-off, top | SIGNOFF PASS | PASS, 29 checks, the planted reset-synchronizer fault among them (30 with `--release`) | release-1.5, `d510a7c` |
| Throughput | 2,048 bits a cycle, 2.25 Tb/s | 2,048 bits a cycle, 2,253 Gb/s | release-1.5, `d510a7c` (bench `workload`) |
| Latency, address to every output | at most 12 cycles, equal for all pins | 8 cycles for every pin | release-1.5, `d510a7c` (bench) |
| Setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 0 | tile +57.7 ps, top +47.2 ps (func and mbist; shift +103.8 ps) | release-1.5, `d510a7c` |
| Hold at FF, 8 ps | 0 | tile +12.4 ps, top +14.0 ps | release-1.5, `d510a7c` |
| Crosstalk bound, setup at SS, every mode | 0 (release target) | tile +10.05 ps, top +4.26 ps (shift +8.52 ps without any credit), flat +4.26 ps (shift +8.52 ps) | `make crosstalk`, release-1.5, `d510a7c` |
| Crosstalk bound, hold at FF, every mode | 0 (release target) | tile +3.07 ps, top +1.78 ps (func +2.40 ps), flat register paths +2.40 ps; flat inputs from `scan_in` into the tiles -7.43 ps in func and mbist, -12.65 ps in shift (open) | same run |
| Crosstalk bound, slew and capacitance at SS | no limit broken (release target) | none broken at the tile, the top or flat (83.9 and 18.7 ps of slew slack) | same run |
| Coupled pulse on data nets into registers, clock gates, SRAMs and tiles (estimate without timing windows) | under half the supply | tile 70%, 245 nets over; top 81%, 277 nets over (not met, open on the pending list) | same run |
| Flat timing, 8 tiles in the top, 3 modes, SS and FF | 0 | setup +31.3 ps, hold +12.6 ps; across a tile edge +125.0 ps and +32.3 ps | `make flat-timing`, release-1.5, `d510a7c` |
| Port skew (sign-off, top's registers) | 5% of the period, 45.45 ps | 29.6 ps | release-1.5, `d510a7c` |
| Port registers, flat, every mode (own check) | 5% of the period, 45.5 ps | 15.0 ps at SS, 33.9 ps at FF; `axi_clk` -9.2 ps and -10.8 ps from `clk` | `make clock-skew`, release-1.5, `d510a7c` |
| Tile outline and utilization | 3:1, 50% of finished cells, die at most 6,700 um2 | 139.32 x 46.44 um (6,470 um2), 3,056.2 um2 of cells in 6,073.4 um2 of core, 50.7% | release-1.5, `d510a7c` |
| Top outline | die at most 201,000 um2, channels at most 12 um | 1,190.592 x 164.700 um (196,091 um2), channels 8.06 um and 11.94 um | release-1.5, `d510a7c`, `make top-check` |
| Routing layers | tile M1-M6, top to M7, M8 and M9 power | met | release-1.5, `d510a7c` (routing) |
| Static IR drop at full load | tile 0.8%, top 1.6% | tile 0.28%, top VDD 1.06% (6.71 mV) and VSS 1.11% (6.96 mV), on the 50 um bump array | release-1.5, `d510a7c` |
| Static IR drop at 1.25 times full load, both levels | 3% a rail, bumps at 50 um pitch | VDD 1.68% (tile 0.35% plus top 1.33%), VSS 1.69% (0.31% plus 1.38%), on 72 bumps on a 50 um grid | `make ir-report`, release-1.5, `d510a7c` |
| Idle standard-cell power | at most 15% of full load | 2.9% (3.1 mW of 106.7 mW) | `make power-report`, release-1.5, `d510a7c` |
| Two tiles active, tiles 0 and 1 | at most 35% of full load (30% for the release) | 29.2% (31.2 mW of 106.7 mW) | same run |
| Top's own standard cells at full load | 18.0 mW (release target) | 14.99 mW (leakage 0.12 mW) | same run |
| Two tiles active, every pair | at most 35% of full load | 28.1% to 31.0%, the worst 0x84 (tiles 2 and 7) | `make power-pairs`, release-1.5, `d510a7c` |
| Random data against full load | reported; over 1.25 breaks the IR margin | 0.89 times | `make power-report`, release-1.5, `d510a7c` |
| SLVT share | at most 32% of cells | 0.16% of the chip (301 cells at the top), 0% in the tiles | `make slvt-share`, release-1.5, `d510a7c` |
| Flip-flops behind clock gates | at least 92% | 98.69% (28,230 of 28,605) | `make gating-share`, release-1.5, `d510a7c` |
| Scan shift, every chain | all 37 chains | 4 tile chains and 37 top chains shift with their length and parity | `make scan-shift`, release-1.5, `d510a7c` |
| RUNBIST on the final netlists | status read on TDO | status 0001 (done, no SRAM failing) on TDO at clk 2,567, and each SRAM with a stuck bit reported alone, on RTL and the netlists at SS and FF | `make bist-gates`, release-1.5, `d510a7c` |
| Mutants | 85% and 70% | tile 100% and 100%, top 100% and 95% (one control mutant survives, [runs/reset-01.rst](runs/reset-01.rst)) | release-1.5, `d510a7c` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 98.8% and 93.2% | release-1.5, `d510a7c` |

Release runs: `signoff run --release` passed on the tile, SIGNOFF PASS with
27 checks (18:33 to 19:13, 3 jobs). `make handoff` wrote the 33 hand-off
files in the same checkout of `d510a7c` (the tile in the top's GDS equals
its own; at FF the top reads setup +274.3 ps and hold +14.9 ps), and `make
handoff-bad` caught its bad input. The top's `--release` run passed,
SIGNOFF PASS with 30 checks (2 hours 41 minutes, 4 jobs).

The tile's utilization counts its 743 tap cells (21.7 um2) with the
3,056.2 um2 of logic cells, as sign-off's utilization figure and the
floorplan check (`flow/check_floorplan.py`, which sums every cell of the
placed DEF) both do: 3,077.9 um2 of the 6,073.4 um2 core is 50.7%. The
logic cells alone are 50.3% of the core. Neither figure counts fill or
decap cells.

## Release 1.5 against release 1.4

Release 1.4's figures come from its release run at `9be8539` (tile DEF
`e55ad425`, top DEF `5f55f426`), release 1.5's from its run at `d510a7c`.
Release 1.5's top carries new RTL (the reset synchronizer and the TAP's
request register) and the 50 um bump array.

| Figure | Target of 1.5 | Release 1.4 | Release 1.5 |
|---|---|---|---|
| Crosstalk bound, tile: setup at SS, hold at FF | at least 0 | +10.1 ps, +3.1 ps | +10.05 ps, +3.07 ps (same layout) |
| Crosstalk bound, top alone | at least 0 | +1.3 ps, +2.1 ps | +4.26 ps, +1.78 ps |
| Crosstalk bound, flat | at least 0 | +1.27 ps, -0.56 ps in mbist; -12.7 ps hold in shift, one input (open); func not read | +4.26 ps; -7.43 ps hold in func and mbist and -12.65 ps in shift, inputs from `scan_in` (open) |
| Coupled pulses over half the supply on data nets, tile and top | none | 245 and 198 nets (open) | 245 and 277 nets (open) |
| Top setup at SS, hold at FF (sign-off) | at least +20 ps, +10 ps | +52.3 ps, +11.9 ps | +47.2 ps, +14.0 ps |
| Static IR drop of the top at full load | at most 1.6% | 0.97% (bumps 25 um apart) | 1.11% (50 um grid) |
| IR at 1.25 times full load, VDD and VSS | at most 3% | 1.55%, 1.21% (bumps 25 um apart) | 1.68%, 1.69% (50 um grid) |
| Top's own standard cells at full load | at most 18.0 mW | 15.33 mW | 14.99 mW |
| Two tiles (0x03), worst pair | at most 30%, 35% | 29.6%, 31.2% | 29.2%, 31.0% |
| Flat timing, setup and hold | pass | +25.7 ps, +12.1 ps | +31.3 ps, +12.6 ps |
| Port skew (sign-off) | at most 45.45 ps | 21.0 ps | 29.6 ps |
| Excepted endpoints (sign-off, three modes) | reported | 11,192 | 3,894 (the core reset's bound covers only its synchronizer in func and mbist) |
| Top's placed cells | reported | 23,129 | 24,468 |
| `make signoff` | one invocation | did not pass in one (crosstalk time-outs) | passed in one, 3 hours 11 minutes |

## Release history

| Release | Commit | What it brought | Record |
|---|---|---|---|
| 1.5 | `d510a7c` | RUNBIST request falls with the instruction in Update-IR; core reset synchronized on both edges for every register; bumps on a 50 um grid; the top's ECO times the reset bypasses in its functional rounds; crosstalk bound met for setup everywhere and `make signoff` passed in one invocation | [runs/release-1.5.rst](runs/release-1.5.rst) |
| 1.4 | `9be8539` | One clock tree from the port to a tap beside each tile, shared by the tile and its spine branch; drivers sized for the coupled load on both levels; crosstalk bound met by the tile and the top alone, top 17.31 to 15.33 mW, 26,079 to 23,129 placed cells; coupled pulses on data nets open | [runs/release-1.4.rst](runs/release-1.4.rst) |
| 1.3.1 | `cca3739` | Leakage recovery at the end of the top's ECO; top 18.18 to 17.31 mW, two tiles 30.2% to 29.9%, SLVT cells at the top 6,278 to 3,151, wires and timing as 1.3; the crosstalk bound still open | [runs/release-1.3.1.rst](runs/release-1.3.1.rst) |
| 1.3 | `0d33c58` | Crosstalk bound measured on every level; clock nets and long nets spaced, ECOs repairing against the bound on sign-off's extraction; the bound itself and two tiles at 30% still open | [runs/release-1.3.rst](runs/release-1.3.rst) |
| 1.2 | `5ee1c8a` | Noise cures only on glitch-sensitive nets, register tree leaves at 45 ps, every pair of tiles measured; top 21.5 to 15.8 mW, two tiles 31.1% to 29.9%, 36,233 to 25,124 placed cells | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.1 | `cf11fec` | Spine head by tile, outputs' hold left to sign-off, shallower clock branches; two tiles 33.6% to 31.1%, top 22.9 to 21.5 mW, 44,919 to 36,233 placed cells | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.0 | `8986519` | First signed-off release: both levels SIGNOFF PASS, every own check | [runs/release-1.0.rst](runs/release-1.0.rst) |

A clone of main carries no tags, so each release is named by its commit and
builds from it as it did. Releases 1.0's and 1.4's `make signoff` did not
pass in one invocation (the top's first run failed `ir`, and the fixes and repeat run came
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
([runs/release-1.3.1.rst](runs/release-1.3.1.rst)). Release 1.4's ran whole at its first start, but its crosstalk check failed on six timer sessions that ran past their limit while the machine was shared, and the check was run again after it with 4 jobs, where the flat bound's two func sessions ran past the limit again ([runs/release-1.4.rst](runs/release-1.4.rst)). Release 1.5's passed in one invocation at its second start from a new clean checkout: the first, at `d3900ce`, ran whole but failed the crosstalk bound at the top alone, and the ECO was changed ([runs/release-1.5-01.rst](runs/release-1.5-01.rst), [runs/xtalk-09.rst](runs/xtalk-09.rst)).

RTL freeze: the RTL was frozen at commit `d405905` (three data registers a
pin). Release 1.1 changed it once, with its reason from a report: the spine
head of commit `55550e5` (power-02). Releases 1.2 to 1.4 do not change it. Release 1.5 changes it to mend three faults: the TAP's RUNBIST request register, the core reset's synchronizer and the AXI slave's reading of it ([runs/reset-01.rst](runs/reset-01.rst)). The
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
| `make test` | The CI checks; `.ci/run` took 22 minutes on a clean clone of commit `39f81c6` with an empty HOME and 12 sign-off jobs ("15 passed, 0 failed", exit 0); later commits are records only |
| `make signoff` | Every level from a clean checkout to GDS, both levels' recorded sign-off runs (the tile's while the top is laid out), then the project's own checks in three groups side by side; 3 hours 11 minutes with `TILE_SIGNOFF_JOBS=8 TOP_SIGNOFF_JOBS=10 GATE_POWER_THREADS=4 XT_JOBS=4` at commit `d510a7c` ("20 passed, 1 open on the pending list, 0 failed", [runs/release-1.5.rst](runs/release-1.5.rst)) |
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
| `make review-mutants` | Hand-made one-line mutants of the RTL, each built into the bench run that must catch it: "6 passed, 0 failed" at commit `39f81c6`, in about four minutes with `make -j3` ([tests/review/README.rst](tests/review/README.rst)); not in CI |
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
