Release 1.5, run 1 (failed)
===========================

The first release run of the design that mends the RUNBIST request's early
fall, the core reset's unsynchronized assertion into the AXI slave and the
bump array (commit ``d3900ce``; ``reset-01``, ``ir-01``). It did not make a
release: the crosstalk check failed at the top alone. Layouts: tile DEF
``e55ad425`` (release 1.4's, bit for bit) and top DEF ``1093f147`` (the same
as the trial of ``reset-01``).

make signoff
------------

``make signoff`` ran whole from a clean checkout of ``d3900ce`` with 10
sign-off jobs a level, 8 threads for the gate-level power model and 5
crosstalk jobs (``make signoff TILE_SIGNOFF_JOBS=10 TOP_SIGNOFF_JOBS=10
GATE_POWER_THREADS=8 XT_JOBS=5``), from 05:28 to 12:13, 6 hours 45 minutes,
with exit status 2:

.. code-block:: text

   PASS minotaur_tile: SIGNOFF PASS minotaur_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS minotaur_dg: SIGNOFF PASS minotaur_dg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   PASS tile-check
   PASS top-check
   PASS scan-shift
   PASS flat-timing
   FAIL crosstalk
   PASS clock-skew
   ...
   PASS spine-wires
   20 passed, 0 open on the pending list, 1 failed

Times: the tile's layout and sign-off 20 minutes, the top's layout 35
minutes (its ECO 487 s) and its sign-off 1 hour 14 minutes, the own checks
one after another 4 hours 35 minutes (crosstalk 1 hour 38 minutes, power
pairs 55 minutes, power report 45 minutes, flat timing 32 minutes).

Sign-off figures
----------------

* Tile: SIGNOFF PASS, 26 checks; setup +57.7 ps, hold +12.4 ps, as release
  1.4 (same layout).
* Top: SIGNOFF PASS, 29 checks, the planted fault among them (the old
  reset synchronizer, caught by ``crossings``); setup at SS +46.6 ps in func
  and mbist (``u_scrambler.input_address[8]`` to ``beat_address[24]``), +84.9
  ps in shift; hold at FF +13.8 ps; static IR drop at full load on the 50 um
  bump array VDD 1.06% (6.71 mV) and VSS 1.11% (6.96 mV) against 1.6%;
  exceptions 15 with 3,894 excepted endpoints; mutants 100% and 95% (the
  surviving spine branch mutant of ``reset-01``); coverage 98.78% of lines
  and 93.20% of branches; sign-off's power figure 129.877 mW; 10,867
  synthesized cells, 3,298.49 um2 of cells, 601,368 um of wire.

Crosstalk
---------

The bound failed at the top alone (``make crosstalk``, this run):

.. code-block:: text

   level mode   corner     setup     bound       raw      hold     bound       raw
   tile  func   SS         57.66     10.05     10.05     32.29     13.47     13.47
   top   func   SS         46.62     -9.27     -9.27     31.90     14.05     14.05
   top   shift  SS         84.86    -24.72    -56.27     31.90     19.20     19.20
   flat  func   SS         46.62     -9.27     -9.27     31.90    -16.97    -16.97
   flat  shift  SS         84.86    -56.27    -56.27     31.90     13.47     13.47

   top_shift_slow  setup -24.72 rst_n u_regfile.map1_staging_write[1]$_SDFF_PP0_/D (credit 31.56)
   top_func_slow   setup -9.27 u_regfile.table_word[1]$_SDFFE_PP0P_/QN u_regfile.ack_rdata[1]$_DFFE_PP_/D

In func the miss is one register path through the register file's read mux
(``INVx1_SL``, ``AND2``, ``AO32``, ``OA332``). In shift it is the bound of 909
ps from ``rst_n`` through the test bypass of the core reset into the
register file, 62 endpoints. Flat, func hold read -3.41 ps at FF and shift
-12.66 ps on the ``scan_in`` inputs into the tiles (row
``crosstalk:flat:*``), and the pulses stay open (tile worst 70%, top worst
81.1%; rows ``glitch:*``).

Cause
-----

The ECO log (``build/top/final.log``) reads:

.. code-block:: text

   ECO bound: setup -43.4 ps, hold -9.2 ps before the round
   ECO eco_bound: setup 61.2 ps, hold 15.0 ps after the round
   ECO recover: bound setup 4.1 ps, hold 2.5 ps, 9923 changes of threshold, ...
   ECO shift: setup -97.8 ps, hold 14.9 ps before the round
   ECO eco_shift: 50 nets rerouted
   ECO eco_shift: setup 50.6 ps, hold 14.9 ps after the round
   ECO func: setup 31.9 ps, hold 14.9 ps after the shift round

With the core reset through its synchronizer on both edges, ``rst_n``
reaches the registers in shift mode through a bypass gate (``NOR2x1``, a
``BUFx3`` repeater, an ``AO21``) about 220 ps longer than the synchronizer's
output that func times into the same reset tree and register file logic;
the shift path read -82.6 ps already on the routed database before the
ECO. The functional rounds never time it (``test_mode`` at 0 holds the
bypass), so the one shift round, on sign-off's reading, mended it from
-97.8 to +50.6 ps, and did so in part by slowing functional paths through
the same cells: under the 10 ns shift clock every functional path has nine
nanoseconds to give. Func went from 47.1 to 31.9 ps in sign-off's reading,
and under the bound from +4.1 ps to -9.27 ps, which nothing read after the
shift round. The shift round never read the bound either.

Release 1.4's layout had the same round (shift -29.1 ps before it, 9 nets)
and kept its func bound.

The trials that followed and the change to the ECO are in ``xtalk-09``.

Release runs
------------

``signoff run --release`` passed on the tile (27 checks, 07:38 to 08:20).
The top's ``--release`` run was killed (exit 137) during its crosstalk check
when the machine ran short of memory, and was not run again, since the
layout was to change. ``make handoff`` was not run.

Excerpts and pictures
---------------------

The verdicts, the crosstalk report's head and the check's verdict lines
are in `pictures/release-1.5-01.txt <pictures/release-1.5-01.txt>`_. The
top of this run (DEF ``1093f147``), drawn afterwards by ``make
top-release-picture top-clock-picture`` in the same checkout:
`pictures/release-1.5-01-blocks.png <pictures/release-1.5-01-blocks.png>`_
and `pictures/release-1.5-01-clock.png <pictures/release-1.5-01-clock.png>`_.
