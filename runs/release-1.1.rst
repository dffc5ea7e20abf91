Release 1.1
===========

Release 1.1 is commit ``cf11fec``, whose ``runs/signoff.csv`` holds the
figures that the two recorded runs of ``make signoff`` wrote. The layouts are
those of `top-07 <top-07.rst>`_ (layout F): the tile of release 1.0 (DEF
``fe6fd894``) and the new top (DEF ``12e9c285``).

make signoff
------------

The first ``make signoff``, from a clean checkout of ``24ab47f``, stopped
after 13 minutes at the top's tree stage:

.. code-block:: text

   make[1]: *** No rule to make target 'flow/top/hold.tcl', needed by 'build/top/7_cts.stamp'.  Stop.

The commit before it had renamed that file to ``flow/top/port_paths.tcl``
without its callers. Commit ``6f830b0`` mended them, and ``make signoff`` ran
again, whole, from a new clean checkout of ``6f830b0``, with 10 sign-off jobs
a level and 8 threads for the gate-level power model (``make signoff
TILE_SIGNOFF_JOBS=10 TOP_SIGNOFF_JOBS=10 GATE_POWER_THREADS=8``), in
2 hours 4 minutes (123.7 minutes):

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
   PASS ir-report
   PASS bist-gates
   PASS bench-x
   PASS tile-regs
   PASS review-tests
   PASS review-bist
   17 passed, 0 failed

Both levels' runs were recorded (``--record``). The top's layout came out
byte for byte that of layout F.

signoff run --release and make handoff
--------------------------------------

In the same checkout, on the same layouts, with ``runs/signoff.csv`` as the
two recorded runs wrote it, ``signoff run --release`` ran on both levels, one
after the other, and both passed with nothing open and every figure within
the record's bounds:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS minotaur_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS minotaur_dg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The full lines are in ``pictures/release-1.1-tile.txt`` and
``pictures/release-1.1-top.txt``. The checkout has no locked files beside it,
so the lock check is not applicable there; in the working tree ``signoff
lock`` passes. ``make handoff`` then wrote the 23 hand-off files from the same
databases in 45 s. It found the tile inside the top's GDS equal to the tile's
own (160 cells compared), and each mode's SDC, written flat and read back,
gave the same worst slacks:

.. code-block:: text

   minotaur_dg func, worst slack: setup 21.15 ps, hold -0.71 ps
   minotaur_dg shift, worst slack: setup 166.46 ps, hold -0.71 ps
   minotaur_dg mbist, worst slack: setup 21.15 ps, hold -0.71 ps
   minotaur_tile func, worst slack: setup 42.16 ps, hold 11.78 ps
   minotaur_tile shift, worst slack: setup 6935.84 ps, hold 11.78 ps

The top's -0.71 ps of hold is that of the ``dq_*`` outputs in the hand-off's
session, which holds both corners and so times their budgets against one
reference register for both. Sign-off, one corner a session, read the same
outputs' hold as +58.2 ps at worst (`top-07 <top-07.rst>`_), and the
integration notes say how a chip should time them. The hashes of the hand-off
files are in ``pictures/release-1.1-handoff.sha256``.

Not done
--------

* Two targets that release 1.1 set itself are missed and stand in
  ``signoff/pending``: two tiles at 31.1% of full load against 30%, and the
  top's own cells at 21.49 mW at full load against 18.0 mW. The
  specification's limits are met (two tiles under 35%, idle under 15%).
* The two-tile figure is taken with tiles 0 and 1 enabled, as the bench's
  ``two_tiles`` run does. Other pairs were not measured (design review S11).
* The sign-off's own figure of the top's power (136.5 mW) is its whole-run
  average with the SRAMs counted twice, as in release 1.0; the IR checks and
  ``make ir-report`` take that power, so the IR figures barely moved.
* The tile was not changed; its run repeats release 1.0's figures.
* A mutant that held the reset term of a tile gate's enable (``tile_reset``
  into ``gate_enable`` in ``mdg_tile_gates``) at 0 was caught by neither the
  testbench nor ``tests/top``, on the trial RTL of the root gates, whose
  enable logic is the released one. Every event that needs the tile opens the
  gate at least one edge early, so the missed edge after a tile reset never
  shows at the ports. The mutant was run by hand outside the sign-off's draw,
  it was not run on the released RTL, and no test was added for it.
* CI's ``make test`` ran on a clean clone of ``24ab47f`` with an empty HOME
  and 4 sign-off jobs: "10 passed, 0 failed" in 21 minutes. The later commit
  ``6f830b0`` changed only the top's tree and ECO scripts, which CI does not
  run.
