Release 1.2
===========

Release 1.2 is commit ``5ee1c8a``, whose ``runs/signoff.csv`` holds the figures
that the recorded runs of ``make signoff`` at ``fe15fdf`` wrote. The layouts
are the tile of release 1.0 (DEF ``fe6fd894``) and the top of layout K
(DEF ``c9bc8eb0``): layout J of `spine-02 <spine-02.rst>`_ with the input
ports' hold padded again in the ECO stage.

make signoff
------------

The first ``make signoff``, from a clean checkout of ``6f33942``, passed the
sign-off of both levels and then failed flat timing:

.. code-block:: text

   mode   corner setup WNS  setup TNS  fails  hold WNS   hold TNS  fails edge setup  edge hold   time
   func   slow       -6.32     -10.48      3     33.71       0.00      0     110.77      70.46   312s
   FAIL func_slow: setup slack -6.32 ps, 3 endpoints
   FAIL mbist_slow: setup slack -6.32 ps, 3 endpoints

The three paths ran from ``pg_addr[6]``, ``[19]`` and ``[12]`` into the
scrambler's input registers through four delay cells each, which the tree
stage had put in for hold. On the routed layout the flow read the first of
them with 65 ps of hold to spare at FF:

.. code-block:: text

   Corner: fast
         454.0   data required time
        -519.0   data arrival time
          65.0   slack (MET)

The tree stage pads the inputs' hold against its estimated clock arrivals,
and the ECO stage sets the trunk delays again on extracted wires, after
which that padding was no longer needed. Flat timing counts the input
budgets from the mean clock arrival of every register of the chip, the
tiles' included, 15 ps later than sign-off's, so it read these paths 29 ps
worse than sign-off (+22.3 ps). Commit ``fe15fdf`` has the ECO stage's first
round take the hold buffers behind the input ports out (277 of them) and pad
the inputs' hold again with the rest of the round. The stopped run's other
checks (tile-check, top-check, scan-shift, clock-skew, clock-slew, slvt-share
and gating-share) had passed; it was stopped there.

``make signoff`` then ran again, whole, from a new clean checkout of
``fe15fdf``, with 10 sign-off jobs a level and 8 threads for the gate-level
power model (``make signoff TILE_SIGNOFF_JOBS=10 TOP_SIGNOFF_JOBS=10
GATE_POWER_THREADS=8``), in 1 hour 48 minutes (12:27 to 14:15):

.. code-block:: text

   PASS minotaur_tile: SIGNOFF PASS minotaur_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS minotaur_dg: SIGNOFF PASS minotaur_dg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS tile-check
   PASS top-check
   PASS scan-shift
   PASS flat-timing
   PASS clock-skew
   PASS clock-slew
   PASS slvt-share
   PASS gating-share
   PASS power-report
   PASS power-breakdown
   PASS ir-report
   PASS bist-gates
   PASS bench-x
   PASS tile-regs
   PASS review-tests
   PASS review-bist
   PASS spine-wires
   19 passed, 0 failed

Both levels' runs were recorded (``--record``). The tile came out byte for
byte as in releases 1.0 and 1.1, and the top as trial layout K.

signoff run --release and make handoff
--------------------------------------

In the same checkout, on the same layouts, with ``runs/signoff.csv`` as the
recorded runs wrote it and the pending list empty (commit ``5ee1c8a``),
``signoff run --release`` ran on both levels, one after the other, and both
passed with nothing open and every figure within the record's bounds:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS minotaur_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS minotaur_dg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The full lines are in ``pictures/release-1.2-tile.txt`` and
``pictures/release-1.2-top.txt``. The checkout has no locked files beside it,
so the lock check is not applicable there; in the working tree ``signoff
lock`` passes. ``make handoff`` then wrote the 33 hand-off files from the same
databases in 82 s, found the tile inside the top's GDS equal to the tile's own
(160 cells compared), and read each mode's constraints back with SS, TT and
FF loaded, every corner repeating its own session within 0.01 ps:

.. code-block:: text

   minotaur_dg func, read back with SS TT FF loaded:
   worst slack at SS: setup 31.000 ps, hold 34.711 ps; outputs 119.223 ps, 124.101 ps; inputs 31.000 ps, 50.791 ps
   worst slack at TT: setup 201.469 ps, hold 22.372 ps; outputs 233.584 ps, 80.607 ps; inputs 201.469 ps, 30.432 ps
   worst slack at FF: setup 292.839 ps, hold 12.273 ps; outputs 296.005 ps, 55.509 ps; inputs 292.839 ps, 16.407 ps
   dq_* outputs at FF: setup 322.293 ps, hold 64.595 ps

``make handoff-bad`` showed the read-back failing on its bad input:

.. code-block:: text

   caught tests/cases/handoff_shifted_reference.sdc:
   worst slack at FF: setup 292.839 ps, hold -47.113 ps; outputs 296.005 ps, -47.113 ps; inputs 292.839 ps, 16.407 ps

The hashes of the hand-off files are in ``pictures/release-1.2-handoff.sha256``.

Figures
-------

From the sign-off runs, ``make power-report``, ``make power-breakdown``,
``make spine-wires`` and the other own checks of this run
(``pictures/power-breakdown-1.2.txt``, ``pictures/spine-wires-1.2.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top setup at SS, hold at FF (sign-off)
     - +31.2 ps, +11.5 ps
     - +36.5 ps, +11.0 ps
   * - ``dq_*`` hold at FF (sign-off)
     - +58.2 ps
     - +57.8 ps
   * - Flat timing, setup and hold
     - +21.7 ps, +11.8 ps
     - +2.4 ps, +11.8 ps
   * - Port registers from their mean, flat, SS and FF
     - 29.8 ps, 10.9 ps
     - 34.5 ps, 10.5 ps
   * - Clock pins' slew, typical corner (sign-off)
     - 26.5 ps
     - 34.5 ps
   * - Mean clock arrival at the top's registers, SS and FF (sign-off)
     - 730 ps, 435 ps
     - 719 ps, 430 ps
   * - Top's own cells at full load
     - 21.49 mW
     - 15.76 mW
   * - Two tiles (0x03), idle, random data against full load
     - 31.1%, 4.4%, 0.90
     - 29.9%, 3.5%, 0.89
   * - IR at 1.25 times full load, VDD and VSS
     - 1.60%, 1.28%
     - 1.59%, 1.28%
   * - SLVT share of the chip, of the top
     - 3.29%, not reported
     - 0.95%, 7.07%
   * - Top's placed cells, cell area (sign-off)
     - 36,233, 4,584 um2
     - 25,124, 3,388 um2
   * - Repair buffers, port buffers, hold cells
     - 15,846, 4,305, 4,193
     - 4,034, 4,212, 5,307
   * - Clock tree, clock branches (cells)
     - 635, 100
     - 507, 101
   * - Power of the repair buffers at full load, two tiles
     - 9.38 mW, 4.95 mW
     - 2.84 mW, 1.45 mW
   * - Head-to-branch nets: repeaters, length a repeater
     - 5,380, 28.8 um
     - 2,399, 68.7 um
   * - Head-to-branch nets: coupling share, mean and worst
     - 56.6%, 88.8%
     - 44.7%, 88.5%

The hold cells grew because the ECO stage keeps 12 ps of hold in hand (10 ps
before) and pads the input ports again after taking their padding out.

Every pair of tiles
-------------------

``make power-pairs`` ran on the same layouts (the trial build of layout K,
whose DEFs are those of the release) for all 28 pairs
(``pictures/power-pairs-1.2.txt``). Every pair lies between 28.6% and 31.5%
of full load:

.. code-block:: text

   run          tiles           top       pair     others       chip  of full
   workload     all          15.756     92.232      0.000    107.988   100.0%
   two_tiles    0,1           8.803     22.975      0.493     32.272    29.9%
   pair_18      3,4           8.662     22.709      0.495     31.866    29.5%
   pair_81      0,7           9.624     23.416      0.495     33.534    31.1%
   pair_84      2,7           9.269     24.301      0.499     34.069    31.5%

The top draws most for 0x81: both of the head's address copies load, and
tiles 0 and 7 have the longest slices and branches. Each enabled tile draws
its own full-load power in every pair, and tile 2 draws the most with the
bench's random configuration (12.2 mW), so 0x84 is the worst pair, at 31.5%
against the specification's 35%. No other pair is worse, since all 28 were
measured (`power-03 <power-03.rst>`_ explains the two terms).

CI
--

CI's ``make test`` ran on a clean clone of ``f86f9ab`` (the commit after the release
commit, which adds the review proof and its CI lines) with an empty HOME and 4 sign-off
jobs, beside the top's ``signoff run --release``: "14 passed, 0 failed" in 32
minutes. The commits after it change records and documents only.

Not done
--------

* Noise was not analysed. The design review of the changed plan left S17
  (noise on the clock nets), S19 (slews read with the coupling grounded) and
  S21 (the ``dq_*`` hold read against the reference register's early
  arrival) open.
* The mutant of the root gates' ``tile_reset`` term is shown to change no
  output by ``make review-proof``, whose tasks the tool proves but whose
  joining induction is written in ``tests/review/README.rst`` and not run by a
  tool.
* The pairs were measured in the trial build of layout K, whose DEFs equal
  the release's, not in the release checkout, and ``make signoff`` does not
  run them.
* Flat timing passes with 2.4 ps of setup on the ``pg_addr`` inputs, where
  sign-off reads +36.5 ps.
