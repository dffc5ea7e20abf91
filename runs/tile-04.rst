Tile run 04: the record check and a changed bench
=================================================

Run 04 was a plain whole sign-off of the same layout as run 03, to see the
``record`` check compare against the figures that run 03 had written. Every
check passed but that one:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 3.0767, recorded as 2.8728 (within 0.0575)
   SIGNOFF FAIL minotaur_tile (not signed off): 26 passed; failed: record

The layout had not changed: cells, wire length, vias and every slack were
equal to the last digit. Power, however, comes from the bench's workload run
on the final netlist, and the bench had changed between the two runs (commit
``f691524``, which adds register fills and table writes to several runs).
Power rose by 7.1%, beyond the 2% that the record allows.

The fix is in the record, not the layout. After the route, fill and ECO
stages were made to stop on any router marker (commit ``562492c``), the tile
was rebuilt with the same result, and run 05 recorded the figures afresh.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03 (recorded)
     - Run 04
   * - Power at SS, workload
     - 2.8728 mW
     - 3.0767 mW
   * - Setup slack SS, hold slack FF
     - +43.9 ps, +11.3 ps
     - +43.9 ps, +11.3 ps
   * - Cell area, wire length
     - 3,036.1 um2, 151,199 um
     - 3,036.1 um2, 151,199 um

Note that any later change of the bench's workload can move the tile's power
past the record again, with no change to the layout. The record is then taken
again with a whole run.
