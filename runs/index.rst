Run records
===========

Each run that decided something about the layout or the bench has a record
here, failed ones too.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (SS)
     - TNS (SS)
     - Worst hold (FF)
     - Overflow
     - DRC count
     - Area
   * - `synth-01 <synth-01.rst>`_
     - ``d405905``
     - tile and top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile 2,501 um2, top 5,269 um2 with SRAMs
   * - `place-01 <place-01.rst>`_
     - ``d405905``, ``d42c747``
     - tile and top
     - detailed placement
     - tile +41.1 ps, top +99.0 ps
     - 0
     - not run
     - not run
     - not run
     - tile 2,851 um2 (57%), top 49,374 um2 with tiles and SRAMs
   * - `tile-01 <tile-01.rst>`_
     - ``705e171``
     - tile
     - sign-off, FAIL
     - +35.9 ps
     - 0
     - +11.7 ps
     - 0
     - 0
     - 3,044 um2 cells, 60.9%
   * - `tile-02 <tile-02.rst>`_
     - ``d140b99``
     - tile
     - sign-off, FAIL (bench only)
     - +43.9 ps
     - 0
     - +11.3 ps
     - 0
     - 0
     - 3,036 um2 cells, 60.8%
   * - `tile-03 <tile-03.rst>`_
     - ``30dda2c``
     - tile
     - sign-off, PASS
     - +43.9 ps
     - 0
     - +11.3 ps
     - 0
     - 0
     - 3,036 um2 cells, 60.8%
   * - `top-01 <top-01.rst>`_
     - ``12acf19``
     - top
     - clock tree
     - +24.7 ps
     - 0
     - +9.8 ps
     - not run
     - not run
     - 3,529 hold buffers
   * - `top-02 <top-02.rst>`_
     - ``b9a3fe4``
     - top
     - ECO, sign-off of timing, layout and decks
     - +28.7 ps
     - 0
     - +11.6 ps
     - 0
     - 0
     - 3,176 um2 cells, 29.0% with tiles and SRAMs
   * - `tile-04 <tile-04.rst>`_
     - ``30dda2c``
     - tile
     - sign-off, FAIL (record, power)
     - +43.9 ps
     - 0
     - +11.3 ps
     - 0
     - 0
     - 3,036 um2 cells, 60.8%
   * - `tile-05 <tile-05.rst>`_
     - ``562492c``
     - tile
     - sign-off, PASS, recorded
     - +43.9 ps
     - 0
     - +11.3 ps
     - 0
     - 0
     - 3,036 um2 cells, 60.8%
   * - `tile-06 <tile-06.rst>`_
     - ``fc792f1``
     - tile
     - sign-off, PASS, recorded
     - +43.9 ps
     - 0
     - +11.3 ps
     - 0
     - 0
     - 3,036 um2 cells, 60.8%
   * - `top-03 <top-03.rst>`_
     - ``030644f``
     - top
     - sign-off, PASS
     - +92.5 ps
     - 0
     - +2.4 ps
     - 0
     - 0
     - 3,294 um2 cells, 29.1% with tiles and SRAMs
   * - `tile-07 <tile-07.rst>`_
     - ``c2df325``
     - tile
     - sign-off, FAIL (record only)
     - +45.6 ps
     - 0
     - +11.6 ps
     - 0
     - 0
     - 3,048.7 um2 cells, 50.2%
   * - `top-04 <top-04.rst>`_
     - ``59d05da`` to ``6d0e61b``
     - top
     - six layouts; sign-off of timing on layout 4
     - +18.8 ps (layout 4)
     - 0
     - +12.2 ps (layout 4)
     - 0
     - 2 markers (layout 4), 0 (layout 6)
     - 196,091 um2 die
   * - `bist-01 <bist-01.rst>`_
     - ``ca5b35a``
     - top with tiles
     - RUNBIST and memory BIST on the final netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `top-05 <top-05.rst>`_
     - ``8a5dee4``
     - tile and top
     - make signoff from a clean checkout; tile PASS, top FAIL (ir)
     - tile +45.6 ps, top +11.4 ps
     - 0
     - tile +11.6 ps, top +10.8 ps
     - 0
     - 0
     - tile 50.2%, top 196,091 um2 die
   * - `top-06 <top-06.rst>`_
     - ``21ae261``
     - top
     - sign-off, PASS, recorded
     - +19.5 ps
     - 0
     - +11.2 ps
     - 0
     - 0
     - 5,063 um2 cells, 196,091 um2 die
   * - `release-1.0 <release-1.0.rst>`_
     - ``8986519``
     - tile and top
     - sign-off --release, PASS; hand-off
     - tile +45.6 ps, top +19.5 ps
     - 0
     - tile +11.6 ps, top +11.2 ps
     - 0
     - 0
     - as top-05 and top-06
   * - `power-02 <power-02.rst>`_
     - ``2e8f2be``
     - top
     - power and cells of release 1.0 by kind and cause
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 44,919 cells, 22.87 mW of the top's own at full load
   * - `top-07 <top-07.rst>`_
     - ``55550e5`` to ``6f830b0``
     - top
     - ten layouts; sign-off of timing on E, F and G
     - +31.2 ps (F, sign-off)
     - 0
     - +11.5 ps (F, sign-off)
     - 0
     - not run
     - 36,233 cells (F), 196,091 um2 die
   * - `release-1.1 <release-1.1.rst>`_
     - ``6f830b0``
     - tile and top
     - make signoff from a clean checkout, PASS; sign-off --release, PASS; hand-off
     - tile +45.6 ps, top +31.2 ps
     - 0
     - tile +11.6 ps, top +11.5 ps
     - 0
     - 0
     - top 4,584 um2 of cells, 196,091 um2 die
   * - `spine-01 <spine-01.rst>`_
     - ``4f1a6b1``
     - top
     - causes of the top's repeaters on the layouts of release 1.1; global placement repeated with settings changed one at a time
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,606 buffers from global placement with the noise cures, 868 without
   * - `power-03 <power-03.rst>`_
     - ``4f1a6b1`` with the pair check
     - tile and top
     - power of all 28 pairs of tiles on the layouts of release 1.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - worst pair 0x84 at 32.9% of full load
   * - `spine-02 <spine-02.rst>`_
     - ``08b51da`` to ``fe15fdf``
     - top
     - eleven layouts A to K without the noise cures; sign-off of timing on eight of them
     - +22.3 ps (J), +36.5 ps (K), sign-off
     - 0
     - +12.8 ps (J), +11.0 ps (K), sign-off
     - 0
     - not run
     - 11,170 repair buffers and 2,261 inverters in the flow's report (J)
   * - `release-1.2 <release-1.2.rst>`_
     - ``6f33942`` (failed flat timing), ``fe15fdf``
     - tile and top
     - make signoff from a clean checkout, PASS at the second attempt; sign-off --release, PASS; hand-off
     - tile +45.6 ps, top +36.5 ps
     - 0
     - tile +11.6 ps, top +11.0 ps
     - 0
     - 0
     - top 3,388 um2 of cells, 25,124 placed, 196,091 um2 die
   * - `xtalk-01 <xtalk-01.rst>`_
     - ``27f1e39`` (check) on release 1.2's layouts
     - tile, top and flat
     - the crosstalk bound on sign-off's extraction, every mode
     - bound: tile -41.4 ps, top -241.1 ps
     - n/a
     - bound: tile -2.5 ps, top -62.3 ps
     - n/a
     - n/a
     - 17 slew limits broken at the top under the bound
   * - `xtalk-02 <xtalk-02.rst>`_
     - trial worktrees of ``71abc60`` to ``a245af4``
     - tile and top
     - trials x1 to x11 of the fixes, to GDS, read by the crosstalk bound
     - bound at the top -241.1 ps (1.2) to -19.1 ps raw (x5)
     - n/a
     - see the record
     - 6 tracks on 3 edges (x5, x11)
     - 0 (x5); 556 (x11 before its fix)
     - two tiles 30.1% of full load (x5, x7, x8)
   * - `release-1.3 <release-1.3.rst>`_
     - ``d79b828`` (stopped), ``a245af4``
     - tile and top
     - make signoff from a clean checkout, PASS with the crosstalk bound open; sign-off --release, PASS; hand-off
     - tile +45.8 ps, top +35.2 ps; bound: tile -22.4 ps, top -86.3 ps, flat -93.7 ps
     - 0
     - tile +12.1 ps, top +11.8 ps; bound: tile +4.4 ps, top -64.8 ps, flat -91.7 ps
     - 6 tracks on 3 edges
     - 0
     - top 3,583.7 um2 of cells, 26,079 placed, 196,091 um2 die
   * - `power-04 <power-04.rst>`_
     - trial worktree of ``31155de`` with ``a51d683``'s change
     - top
     - ECO with leakage recovery on release 1.3's layouts; top sign-off slack; power on release 1.3's activity
     - top +35.4 ps (sign-off)
     - 0
     - top +13.3 ps (sign-off)
     - n/a (no wire changed)
     - n/a (no wire changed)
     - top's own cells 17.31 mW, two tiles 29.9% (estimates)
   * - `top-08 <top-08.rst>`_
     - builds of release 1.2 and 1.3, read only
     - top
     - the clock tree stage of both releases, read
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - register tree 12 to 14 levels (1.3) against 8 to 11 (1.2), +106 ps
   * - `xtalk-03 <xtalk-03.rst>`_
     - release 1.3's crosstalk report, read only
     - top and flat
     - analysis: which misses of the bound delay could mend
     - branch to tile: top -38.4 ps, flat -93.7 ps under the bound
     - n/a
     - branch to tile: top -64.8 ps, flat -91.7 ps under the bound
     - n/a
     - n/a
     - setup and hold both miss on one class; no delay mends both
   * - `xtalk-04 <xtalk-04.rst>`_
     - trial worktree of ``e024dec`` (x13)
     - tile
     - ECO with twice the spacing on the nets of the bound's critical paths; stopped in the second round's detailed routing
     - bound -59.8 ps after the first round's reroute (x10: -37.3 ps)
     - n/a
     - bound +2.9 ps
     - n/a
     - 0 after round 1; 8,499 in round 2 (stopped)
     - not kept
   * - `release-1.3.1 <release-1.3.1.rst>`_
     - ``a51d683``, ``e4f2ba9`` (both stopped), ``7f67d2e``
     - tile and top
     - make signoff from a clean checkout, PASS with the crosstalk bound open; sign-off --release, PASS; hand-off
     - tile +45.8 ps, top +35.4 ps; bound: tile -22.4 ps, top -86.3 ps, flat -93.7 ps
     - 0
     - tile +12.1 ps, top +13.3 ps; bound: tile +4.4 ps, top -64.8 ps, flat -91.7 ps
     - 6 tracks on 3 edges (as 1.3)
     - 0
     - top's own cells 17.31 mW, two tiles 29.9%, SLVT 1.62%
   * - `xtalk-05 <xtalk-05.rst>`_
     - release 1.3.1's layouts, read only
     - tile, top and flat
     - analysis: the bound's loss split into clock and data parts, and coupling by layer
     - clock part 63 to 99% of the loss at the top and flat (head to branch 33%); tile 12 and 35%
     - n/a
     - same classes at FF: clock part 42 to 97%
     - n/a
     - n/a
     - extraction couples 99.7 to 100% on the own layer
   * - `xtalk-06 <xtalk-06.rst>`_
     - ``2fff1da`` on release 1.3.1's layouts
     - tile and top
     - analysis: coupled pulses on the data nets (make crosstalk-pulses), FAIL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - worst pulse: tile 71.6%, top 82.1%; 169 and 562 nets at or over half the supply
   * - `tile-08 <tile-08.rst>`_
     - ``6d53704``
     - tile
     - sign-off, PASS; crosstalk bound on the tile, PASS
     - +57.7 ps; bound +10.1 ps (release -22.4 ps)
     - 0
     - +12.4 ps; bound +3.1 ps
     - none; 298 edges over the adjusted capacity, all with free tracks
     - 0
     - 3,056.2 um2 cells, 50.7% with taps
   * - `xtalk-07 <xtalk-07.rst>`_
     - trial on ``6ec698e``, not kept
     - tile and top
     - ECO with data nets spaced; tile bound read
     - tile +10.6 ps (ECO); bound -115.5 ps
     - n/a
     - tile +12.5 ps; bound +0.2 ps
     - n/a
     - 0 (tile, top pass 1); 7,235 on a second top pass
     - nets over half the supply: tile 169 to 4, top 562 to 76
   * - `top-09 <top-09.rst>`_
     - trials t1 to t10 on ``4fb5cef`` and before
     - top
     - ECO; crosstalk bound on the top alone (t8 also flat)
     - t8: +37.8 ps (ECO); bound +2.2 ps top and flat (release 1.3.1 -86.3 and -93.7 ps); t10: bound +0.5 ps top alone
     - 0
     - t8: +12.3 ps; bound -8.3 ps (release 1.3.1 -64.8 and -91.7 ps); t10: bound +2.8 ps top alone
     - none
     - 0
     - 22,952 placed cells (release 1.3.1 26,079)
   * - `xtalk-08 <xtalk-08.rst>`_
     - trials p2, p3 on ``90085b2``; ``577fbf5``
     - top
     - ECO; pulses and the bound on the top alone
     - p3: +62.6 ps; bound +1.3 ps
     - 0
     - p3: +11.9 ps; bound +2.1 ps
     - 6 tracks on 3 gcell edges at global route
     - 0
     - data nets over half the supply 522 to 198
   * - `release-1.4 <release-1.4.rst>`_
     - ``9be8539``
     - tile and top
     - make signoff from a clean checkout, both levels PASS, crosstalk check failed on flat time-outs and run again; sign-off --release; hand-off
     - tile +57.7 ps, top +52.3 ps; bound: tile +10.1 ps, top +1.3 ps
     - 0
     - tile +12.4 ps, top +11.9 ps; bound: tile +3.1 ps, top +2.1 ps
     - as trial p3 (xtalk-08)
     - 0
     - top's own cells 15.33 mW, two tiles 29.6%, SLVT 0.09%
   * - `ir-01 <ir-01.rst>`_
     - ``140e9dd`` on release run layouts of ``9be8539``
     - top
     - sign-off ir with the new bump array (no new layout)
     - n/a (layout unchanged)
     - n/a
     - n/a
     - n/a (layout unchanged)
     - n/a (layout unchanged)
     - IR at 1.25 times, both levels: VDD 1.55% to 1.68%, VSS 1.21% to 1.69%
   * - `reset-01 <reset-01.rst>`_
     - ``97bda1c`` (trial, not a release)
     - top
     - core reset through its synchronizer on both edges; crossing search and planted fault; ECO report
     - +49.7 ps (ECO)
     - 0
     - +14.6 ps (ECO)
     - n/a
     - n/a
     - crossings PASS (before the fix: 1,824 unlisted, the AXI slave's registers among them)
   * - `release-1.5-01 <release-1.5-01.rst>`_
     - ``d3900ce``
     - tile and top
     - make signoff from a clean checkout, both levels PASS, crosstalk check failed at the top alone; tile --release PASS, top --release killed; no hand-off
     - tile +57.7 ps, top +46.6 ps; bound: tile +10.1 ps, top -9.27 ps (func), -24.72 ps (shift, with the input credit)
     - 0
     - tile +12.4 ps, top +13.8 ps; bound: tile +3.1 ps, top +2.0 ps
     - n/a
     - 0
     - top's own cells 14.99 mW, two tiles 29.2%, IR at 1.25x VDD 1.68%, VSS 1.69%
   * - `xtalk-09 <xtalk-09.rst>`_
     - trials t15fix, t27a to t27d on ``d3900ce``; ``843c31d``
     - top
     - ECO alone (final stage) on the release run's routed database
     - t27c: +31.2 ps; bound func +4.1 ps, shift +7.0 ps without the input credit (ECO readings)
     - 0
     - t27c: +14.9 ps; bound +2.1 ps
     - n/a
     - 0
     - the reset bypass timed in the functional rounds
   * - `release-1.5 <release-1.5.rst>`_
     - ``d510a7c``
     - tile and top
     - make signoff from a clean checkout in one invocation: both levels PASS, every own check passed, crosstalk open on pending rows only; --release PASS on both levels; hand-off
     - tile +57.7 ps, top +47.2 ps; bound: tile +10.05 ps, top +4.26 ps, flat +4.26 ps
     - 0
     - tile +12.4 ps, top +14.0 ps; bound: tile +3.07 ps, top +1.78 ps, flat -7.43 ps on scan_in inputs (open)
     - n/a (as xtalk-09 t27c)
     - 0
     - top's own cells 14.99 mW, two tiles 29.2%, IR at 1.25x VDD 1.68%, VSS 1.69% on the 50 um grid
   * - `bench-01 <bench-01.rst>`_
     - ``39f81c6``
     - top (bench only)
     - bench, hand-made mutants and CI; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `xtalk-10 <xtalk-10.rst>`_
     - ``9be8539`` and ``2e0f669`` rebuilt; trials n1 to n5 and s1; ``6556ccd``
     - top
     - release 1.4's and 1.5's tops compared net by net and path by path; route trials stopped in detailed routing (M7 shorts over the tiles); s1 to GDS (ECO only)
     - n/a
     - n/a
     - s1: flat bound +14.01 ps on ``scan_in[5]`` (release 1.5: -7.43 ps)
     - n1 to n5: not converged (hundreds of M7 shorts; n5 156 violations over u_tile_4)
     - n/a
     - s1: 275 top nets over half the supply (held: 198)
   * - `release-1.6-01 <release-1.6-01.rst>`_
     - ``49f5d69``
     - tile and top
     - make signoff from a clean checkout in one invocation: both levels PASS, crosstalk check failed (flat setup at SS on scan_in[11], 275 pulse nets); no release runs
     - tile +57.7 ps, top +47.2 ps; bound: flat -43.60 ps (scan_in[11])
     - 0
     - top +14.2 ps; bound flat +2.28 ps (FF)
     - n/a
     - 0
     - top 129.89 mW (sign-off), 275 top nets over half the supply
   * - `release-1.6-02 <release-1.6-02.rst>`_
     - ``c06a137``
     - tile and top
     - make signoff from a clean checkout in one invocation: both levels PASS, crosstalk check failed (flat shift hold -7.22 ps with its row removed, 276 pulse nets); no release runs
     - tile +57.7 ps, top +46.4 ps; bound: top +0.82 ps, flat +0.82 ps
     - 0
     - top +11.5 ps; bound flat +2.41 ps (func, mbist), -7.22 ps (shift)
     - n/a
     - 0
     - top 129.91 mW (sign-off), 276 top nets over half the supply
   * - `xtalk-11 <xtalk-11.rst>`_
     - ``da5c682`` rebuilt; trials h1 to h3, c1, p1 to p7 (patches); ``6cf0d7a`` taken back at ``849bbdf``; p8 is ``f22dde5``
     - top
     - p8: final top (DEF ``42de7aad``, ECO report setup +26.4 ps, hold +11.9 ps); ECO of p2 and p5 to p7 not closed; h1, h3, c1, p1, p3 stopped in routing
     - n/a
     - n/a
     - n/a
     - c1: 9,129 tracks (global route not converged); p2: 258 tracks over the counted capacity
     - p2 route stage 0; p2 ECO 290 to 337, p5 290 to 336, p6 2,633, p7 1,073
     - p2 before its ECO: 106 top nets over half the supply; p8 final: 120 (held: 198)
   * - `release-1.7-01 <release-1.7-01.rst>`_
     - ``c3d5441``
     - tile and top
     - make signoff from a clean checkout in one invocation, started 11:58: tile SIGNOFF PASS; top 24 checks passed, none failed, the rest and the own checks still running when recorded; no verdict recorded
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
