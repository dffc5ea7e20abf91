Tile run 06: the signed-off GDS
===============================

Run 06 is the tile of commit ``fc792f1``. The layout scripts now keep to
OpenROAD's commands, and take the clock tree's skew and slew bounds and the
router's check of standing wires from the tool hooks in ``tools/``. The GDS is
streamed without time stamps, so that a rebuild from the same DEF gives the
same file, which matters because the top's ``levels`` check asks for a passing
tile run on exactly this GDS.

The tile was rebuilt from synthesis. The DEF, the LEF and the three timing
views came out byte for byte as in run 05. A copy of the GDS streamed with
time stamps differs from the new one only in its BGNLIB and BGNSTR records,
which hold them. The whole sign-off, recorded,
took 18 minutes and ended:

.. code-block:: text

   SIGNOFF PASS minotaur_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults, record

The recorded figures equal those of run 05, so ``runs/signoff.csv`` did not
change. The final DEF, GDS and database were checked by their hashes before
and after the run, to be sure that no rebuild touched them while it went on.
The full list of lines is in ``pictures/tile-06-signoff.txt``.

With the ECO stage now reading the fill stage's parasitics, its repair branch
was tried once more on the routed tile against the scratch 850 ps clock. It
went from -23.1 ps to -4.4 ps of setup slack with hold unchanged at +11.6 ps,
and left no router marker.
