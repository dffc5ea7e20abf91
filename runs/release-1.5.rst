Release 1.5
===========

Release 1.5 is commit ``d510a7c``. It brings the three repairs of
``reset-01`` and ``ir-01``: the RUNBIST request falls at the falling edge of
``tck`` in Update-IR, the core reset passes its synchronizer on both edges so
that the AXI slave and every other register see it only at a ``clk`` edge,
and the supply bumps stand on a square 50 um grid (36 VDD and 36 VSS in a
checkerboard). The top's ECO now times the reset bypasses from ``rst_n``
and ``axi_rst_n`` in its functional rounds (``xtalk-09``), after the first
release run of the repairs failed the crosstalk bound at the top alone
(``release-1.5-01``). The layouts are tile DEF ``e55ad425`` (release 1.4's,
bit for bit) and top DEF ``1f80fd1c``, the same as trial t27c of
``xtalk-09``.

make signoff
------------

``make signoff`` ran whole from a clean checkout of ``d510a7c`` with 8
sign-off jobs for the tile, 10 for the top, 4 threads for the gate-level
power model and 4 crosstalk jobs (``make signoff TILE_SIGNOFF_JOBS=8
TOP_SIGNOFF_JOBS=10 GATE_POWER_THREADS=4 XT_JOBS=4``), from 15:58 to 19:09,
3 hours 11 minutes, with exit status 0
(`pictures/release-1.5-verdicts.txt <pictures/release-1.5-verdicts.txt>`_):

.. code-block:: text

   PASS minotaur_tile: SIGNOFF PASS minotaur_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS minotaur_dg: SIGNOFF PASS minotaur_dg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   PASS tile-check
   PASS top-check
   PASS scan-shift
   PASS flat-timing
   OPEN crosstalk
   PASS clock-skew
   ...
   PASS spine-wires
   20 passed, 1 open on the pending list, 0 failed

So release 1.5's ``make signoff`` passed in one invocation. The tile was
signed off while the top was laid out (tile done at 16:19, top layout at
16:26), the top's sign-off took 16:26 to 17:35, and the own checks ran in
three groups side by side from 17:35 to 19:09 (the crosstalk check 5,602 s,
the longest). Excerpts: `pictures/release-1.5-tile.txt
<pictures/release-1.5-tile.txt>`_, `pictures/release-1.5-top.txt
<pictures/release-1.5-top.txt>`_ and `pictures/crosstalk-1.5.txt
<pictures/crosstalk-1.5.txt>`_.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile: 1.4 / 1.5
     - Top: 1.4 / 1.5
   * - Setup at SS, worst mode
     - +57.7 / +57.7 ps
     - +52.3 ps (shift) / +47.2 ps (func and mbist; shift +103.8 ps)
   * - Hold at FF
     - +12.4 / +12.4 ps
     - +11.9 / +14.0 ps
   * - Port skew
     - 7.6 / 7.6 ps
     - 21.0 / 29.6 ps (limit 45.45 ps)
   * - Clock latency
     - 255 / 255 ps
     - 678 / 671 ps
   * - Cells
     - 3,056.2 / 3,056.2 um2
     - 3,313.0 / 3,298.7 um2, 23,129 / 24,468 placed
   * - Excepted endpoints (15 exceptions)
     - none
     - 11,192 / 3,894
   * - Static IR drop at full load
     - 0.28% / 0.28%
     - 0.97% on the bumps 25 um apart / VDD 1.06% (6.71 mV), VSS 1.11% (6.96 mV) on the 50 um array (limit 1.6%)
   * - Sign-off's power figure
     - 11.90 / 11.90 mW
     - 130.17 / 129.88 mW
   * - Mutants, coverage
     - 100% and 100%; 100% and 100%
     - 100% and 100% / 100% and 95% (survivor 109, ``reset-01``); 98.8% and 93.2%

The top's sign-off includes the planted fault of ``reset-01`` (the old
reset synchronizer), which its crossing search catches. The tile is
release 1.4's and its figures are the same.

Crosstalk
---------

Worst slack in ps at the judged corner under the bound (``make crosstalk``,
this run):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS: 1.4 / 1.5
     - Hold at FF: 1.4 / 1.5
   * - Tile
     - +10.1 / +10.05
     - +3.1 / +3.07
   * - Top alone
     - +1.3 / +4.26 (shift +8.52 without any credit)
     - +2.1 / +2.40 (shift +1.78)
   * - Flat
     - +1.27 in mbist, func not read / +4.26 (shift +8.52)
     - -0.56 in mbist, -12.7 in shift / -7.43 in func and mbist (8 endpoints), -12.65 in shift (22 endpoints)

Every setup path meets the bound at every level and in every mode, flat
included. The flat hold misses are all inputs from ``scan_in`` into scan
inputs of the tiles (worst ``scan_in[5]`` into ``u_tile_1``), where the check
credits no shared clock into a tile; they stay under row
``crosstalk:flat:*``. Every register path meets hold flat (+2.40 ps). No
slew or capacitance limit is broken under the bound (slew slack 18.7 ps at
the top).

The coupled pulses on data nets stay open: 277 of the top's nets (worst
81%) and 245 of the tile's (worst 70%) reach half the supply in the
estimate (rows ``glitch:top:*`` and ``glitch:tile:*``). Release 1.4's top
had 198, the first run of the new RTL (``release-1.5-01``, top DEF
``1093f147``) 267; which nets were added was not traced. The worst is
``net15947``, a BUFx5 with 13.4 fF coupled into register data pins.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
     - Release 1.5
   * - Flat timing, setup and hold (across a tile edge)
     - +25.7 ps, +12.1 ps (+118.8 ps, +36.1 ps)
     - +31.3 ps, +12.6 ps (+125.0 ps, +32.3 ps)
   * - Port registers from their mean, SS and FF; ``axi_clk`` against ``clk``
     - 14.3 ps, 28.4 ps; +19.7 ps and +1.4 ps
     - 15.0 ps, 33.9 ps; -9.2 ps and -10.8 ps
   * - SLVT share of the chip, of the tiles
     - 0.09%, 0%
     - 0.16% (301 cells at the top), 0%
   * - Flip-flops behind clock gates
     - 98.69%
     - 98.69%
   * - Full load, idle, two tiles (0x03), random data
     - 106.9 mW; 3.1%; 29.6%; 0.89 times
     - 106.7 mW; 2.9%; 29.2%; 0.89 times
   * - Top's own cells at full load, leakage
     - 15.33 mW, 0.10 mW
     - 14.99 mW, 0.12 mW
   * - Every pair of tiles
     - 28.4% to 31.2%, worst 0x84
     - 28.1% to 31.0%, worst 0x84
   * - IR at 1.25 times full load, VDD and VSS
     - 1.55%, 1.21% on the bumps 25 um apart
     - 1.68% (tile 0.35% plus top 1.33%), 1.69% (0.31% plus 1.38%) on the 50 um array
   * - RUNBIST on the final netlists, scan shift (37 chains), four-state runs, tile registers, review tests
     - pass
     - pass (status 0001, done at clk 2,567)

The top's power by kind at full load (``make power-breakdown``): port
buffers 3.63 mW, repair buffers 2.33 mW, hold cells 0.87 mW, clock tree and
branches 3.00 mW, registers 3.47 mW, clock gates 0.39 mW.

Release runs
------------

``signoff run signoff/minotaur_tile.toml --release -j 3 --out
build/signoff/release-tile`` ran beside the own checks from 18:33 to 19:13:
SIGNOFF PASS, 27 checks. The top's ``--release`` run followed it, alone as
a sign-off run, with 4 jobs, from 19:14, 2 hours 41 minutes (excerpt:
`pictures/release-1.5-release.txt <pictures/release-1.5-release.txt>`_):

.. code-block:: text

   signoff run signoff/minotaur_tile.toml --release -j 3 --out build/signoff/release-tile
   SIGNOFF PASS minotaur_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/minotaur_dg.toml --release -j 4 --out build/signoff/release-top
   SIGNOFF PASS minotaur_dg: 30 passed; not applicable: lock, frozen, antenna, rebuilt

``make handoff`` ran at 19:14, from the same layouts, beside the top's
``--release`` run. It wrote the 33 hand-off files (sha256 in
`pictures/release-1.5-handoff.sha256 <pictures/release-1.5-handoff.sha256>`_):
the tile inside the top's GDS equals its own (165 cells compared), and
every mode's per-corner constraints read back with SS, TT and FF loaded.
At FF the top's functional mode read setup +274.3 ps and hold +14.9 ps,
every output's hold +55.0 ps and the ``dq_*`` outputs' +90.1 ps (release
1.4: +295.0, +12.2, +56.5 and +84.2 ps). ``make handoff-bad`` caught its
bad input (FF hold with the shifted reference, -70.2 ps).

Pictures
--------

``make top-release-picture top-clock-picture`` on the release's top:
`pictures/top-12-blocks.png <pictures/top-12-blocks.png>`_ and
`pictures/top-12-clock.png <pictures/top-12-clock.png>`_, with their
centres in ``top-12-blocks-centre.png`` and ``top-12-clock-centre.png``. The
IR pictures ``pictures/ir_top_VDD.png`` and ``ir_top_VSS.png`` are this run's
(``make ir-report``); the tile's are unchanged.
