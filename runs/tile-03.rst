Tile run 03: signed off
=======================

Run 03 at commit ``30dda2c`` changed the order of the last stages only. The
route and fill stages now write their database before extraction, which can
drop the router's patches, and the ECO stage reads the fill stage's parasitics
instead of extracting again. The layout came out the same as in run 02: same
cells, same wires, and the same sign-off figures to the last digit, so
``runs/signoff.csv`` did not change when the run was recorded.

The bench had been mended in the meantime (commit ``dd5fd0a``), and a run of
the function checks alone passed first. The whole sign-off then took 17
minutes, with other sign-off runs on the machine, and ended:

.. code-block:: text

   SIGNOFF PASS minotaur_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults, record

The ``record`` check is not applicable in a run that writes the record. The
full list of lines is in ``pictures/tile-03-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 03
   * - Setup slack, SS and TT
     - 0
     - +43.9 ps and +141.0 ps
   * - Hold slack, FF
     - 0
     - +11.3 ps
   * - Clock slew at TT
     - 60 ps
     - 24.1 ps
   * - Clock skew and latency at SS
     -
     - 30.6 ps and 240 ps
   * - Port skew
     - 5% of the period or 30 ps
     - 19.9 ps
   * - Router and DRC violations
     - 0
     - 0 and 0
   * - IR drop
     - 0.8%
     - 0.09%
   * - Power at SS, workload
     -
     - 2.87 mW, of it 0.078 mW leakage
   * - Cells, area, utilization
     - 52,000 cells
     - 20,329 placed, 3,036 um2, 60.8%
   * - Die
     -
     - 127.17 x 42.39 um

ECO round
---------

The tile had nothing left to repair, so the ECO stage wrote the fill stage's
database unchanged. To see that its repair branch works, it was run once on
the routed tile against a copy of the functional constraints with an 850 ps
clock. It started at -23.1 ps of setup slack, repaired, routed the changes
with no violation left after three passes, filled again, and ended at
-2.2 ps, with hold at +11.6 ps. That copy of the constraints was scratch
and is not part of the flow.

Views
-----

The abstract and the three timing views were written from the final
database, one corner a session, with no driving cell on the clock port. As a
rough check of the SS view, the clock-to-output arc of ``dq_data[0]`` at
0 ps clock slew and 6 fF reads about 373 ps in the view, while a flat
analysis of the routed tile at SS with the same clock edge and load gives
392.6 ps including the 5% late derate, which is 374 ps without it. The other
ports were not compared.
