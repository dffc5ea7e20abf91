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

![The routed top: the north band with the SRAMs and logic above the centre, eight tiles in a row, the spine and the dq_* ports along the south edge](runs/pictures/top-02.png)

## Status

All figures come from the runs named, at the commits given. Both levels
gave **SIGNOFF PASS** in one whole sign-off run each: the tile in run
[tile-06](runs/tile-06.rst) at commit `fc792f1`, and the top in run
[top-03](runs/top-03.rst) at commit `030644f`. The RTL is frozen at commit
`d405905` (see below). Three targets of the project's own checks stay open and
stand in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS, 26 checks passed | tile-06, `fc792f1` |
| Sign-off, top | SIGNOFF PASS | PASS, 29 checks passed | top-03, `030644f` |
| Throughput | 2,048 bits a cycle, 2.25 Tb/s | 2,048 bits a cycle, 2,253 Gb/s | top-03 (bench `workload`) |
| Latency, address to every output | at most 12 cycles, equal for all pins | 8 cycles for every pin | top-03 (bench) |
| Setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 0 | tile +43.9 ps, top +92.5 ps | tile-06, top-03 |
| Hold at FF, 8 ps | 0 | tile +11.3 ps, top +2.4 ps | tile-06, top-03 |
| Flat timing, 8 tiles in the top, 3 modes, SS and FF | 0 | setup +36.2 ps, hold +11.3 ps | `make flat-timing` on the top-03 layout |
| Port skew (sign-off, top's registers) | 5% or 30 ps | 15.7 ps | top-03 |
| Port registers, flat (own check) | 5% of the period, 45.5 ps | 65.1 ps at SS, **open** | `make clock-skew` on the top-03 layout |
| Tile shape | 3:1 at 50% | 127.17 x 42.39 um, floorplanned at 50%; 60.8% placed, **open** | tile-06 |
| Top channels | at most 12 um | 8.05 um, 11.93 um at the centre | `make top-check`, top-03 layout |
| Routing layers | tile M1-M6, top to M7, M8 and M9 power | met | tile-06, top-03 (routing) |
| Static IR drop | 3% at 1.25 times full load (tile 0.8%, top 1.6%) | at the sign-off's workload power: tile 0.09%, top 1.04% (6.6 mV); at 1.25 times full load **open** | tile-06, top-03 |
| SLVT share | at most 32% of cells | 0.64% of the chip, 0% in the tiles | `make slvt-share` on the tile-06 and top-03 layouts |
| Flip-flops behind clock gates | at least 92% | 98.7% | `make gating-share` on the tile-06 and top-03 layouts |
| Idle standard-cell power | at most 15% of full load | 2.6% (estimate) | `make power-estimate` on the tile-06 and top-03 layouts |
| Two tiles active | at most 35% of full load | 29.1% (estimate) | same |
| Random data against full load | reported; over 1.25 breaks the IR margin | 0.90 (estimate) | same |
| Cells | tile 26,000 and top 14,000 planned | tile 17,195, top 10,920 synthesized | tile-06, top-03 |
| Scan shift, every chain | all 37 chains | 4 tile chains and 37 top chains shift with their length and parity | `make scan-shift` on the final layouts |
| Mutants | 85% and 70% | tile 100% and 95%, top 96.7% and 95% | tile-06, top-03 |
| Coverage | 90% of lines and branches | top 98.8% and 93.2%, tile 100% and 100% | tile-06, top-03 |

Power figures are estimates: the SRAMs are taken at 4 mW per 256x128 and
2.5 mW per 256x64, and the ratios come from RTL activity of a 1,000-cycle
sustained window on the signed-off netlists, with parasitics estimated from
placement and the logic's activity propagated by the timer. That method reads
about 17 mW a tile and 150 mW for the chip's standard cells at full load,
while the sign-off's gate-level power of the whole `workload` run, set-up
cycles included, is 3.1 mW a tile, so the two are not comparable and the
ratios rest on the estimate. Gate-level activity has not been used for the
ratios yet. For the same reason the IR-drop figures above are at the sign-off's
workload power, not at 1.25 times a measured full load: the project's own grid
analysis of the top with 10 mW a tile read 9.8 mV (1.56%), so at the estimate's
full load the top's 1.6% share is not shown to hold.

RTL freeze: the RTL was frozen at commit `d405905` (three data registers a pin),
once the bench, coverage and mutants passed. Later changes to `rtl/` need a
reason from a report, a review or a failing test. The frozen outlines are:

| Level | Die width | Die height | Die area |
|---|---|---|---|
| `minotaur_tile` | 127.17 um | 42.39 um | 5,390.7 um2 |
| `minotaur_dg` | 1,093.824 um | 160.38 um | 175,427.5 um2 |

The tile came out smaller than the plan's 141 x 47 um because its first
synthesis had 17,195 cells against the 26,000 planned, and the top's width
follows from the tile's ([runs/synth-01.rst](runs/synth-01.rst)).

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the tile's
flow through placement with its floorplan check and its equivalence proof,
and the early sign-off runs of both levels.

| Command | What it does |
|---|---|
| `make test` | The CI checks; 9 minutes on a clean clone at commit `8d9d668` |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the project's own checks at both levels |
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
