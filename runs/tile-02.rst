Tile run 02: port buffers kept, figures recorded
================================================

Run 02 is run 01 with the port buffers made to last, at commit ``d140b99``.
Every switching port gets a buffer at placement, ``scan_en`` by hand, and
each port net is then marked as not to be touched, so that later repair keeps
exactly the one buffer. Nothing else in the flow changed.

The whole sign-off took 14 minutes and was run with ``--record``, so its
figures are in ``runs/signoff.csv``. Every layout and timing check passed.
The lines that failed all come from one run of the bench, which fails on the
RTL too:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 492 s
           error run: run test=resets_core of mdg_tb does not pass: BENCH FAIL 2 errors, after:
           ERROR [5103000] edge 5614: write with core reset at offset 2: SLVERR, expected OKAY
   FAIL  bench        14 of 15 items passed, 526 s
           fail run/test=resets_core: BENCH FAIL 2 errors, ...
   FAIL  gatesim      23 of 24 items passed, 760 s
           fail final/test=resets_core: fails from seed1, seed2, seed3, ones: BENCH FAIL 2 errors, ...
   SIGNOFF FAIL minotaur_tile (not signed off): 23 passed; failed: bench, coverage, gatesim

The failing run checks the top's register-bus answer to a write during a core
reset, and the bench was changed for it in commit ``dd5fd0a`` while this run
went on. Run 01 had failed on a different bench run (``tables``), which now
passes. Both are outside the tile's layout. The full list of lines is in
``pictures/tile-02-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Ports without a buffer
     - 1
     - 0
   * - Setup slack, SS
     - +35.9 ps
     - +43.9 ps
   * - Setup slack, TT
     - not read
     - +141.0 ps
   * - Hold slack, FF
     - +11.7 ps
     - +11.3 ps
   * - Clock skew
     - 20.9 ps
     - 30.6 ps
   * - Clock latency, SS
     - 248 ps
     - 240 ps
   * - Clock slew at TT
     - 25.3 ps
     - 24.1 ps
   * - Port skew
     - 12.2 ps
     - 19.9 ps
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - IR drop
     - 0.08%
     - 0.09% (0.57 mV)
   * - Power at SS, workload
     - 3.02 mW
     - 2.87 mW
   * - Cell area, utilization
     - 3,044 um2, 60.9%
     - 3,036 um2, 60.8%

Global routing left no overflow. Its one full gcell edge lies at the middle of
the south edge (x = 73 um, y = 0.6 um), where the register bus, the spine
inputs and the ``dq_*`` outputs of the middle columns meet, as the floorplan
expected. The skew and port skew moved because the rebuilt placement put the
new port buffers in different rows, and both stay well inside the limits of
the clocks check.

.. image:: pictures/tile_final.png

.. image:: pictures/tile_final_south.png
