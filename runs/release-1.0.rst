Release 1.0
===========

Release 1.0 is commit ``8986519``, whose ``runs/signoff.csv`` holds the
recorded figures of the tile's run in ``make signoff`` (`top-05 <top-05.rst>`_)
and the top's run (`top-06 <top-06.rst>`_). In the same checkout, on the same
layouts (tile DEF ``fe6fd894``, top DEF ``ed77e22f``), ``signoff run
--release`` ran on both levels with nothing open, and both passed, their
figures within the record's bounds:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS minotaur_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS minotaur_dg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

At a release only the design's own bench counts for coverage and mutants: the
tile's control mutants are then 95% (the one mutant that only the tile's own
reset test catches), against a bar of 70%. ``make handoff`` wrote the 23
hand-off files from the same databases; their hashes are in
``pictures/release-1.0-handoff.sha256``. The full lines of both runs are in
``pictures/release-1.0-tile.txt`` and ``pictures/release-1.0-top.txt``.
