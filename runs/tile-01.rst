Tile run 01: first route and sign-off
=====================================

The first pass from the placed tile to GDS, at commit ``705e171``. The clock
tree was built on the tile's ``clk`` with BUFx4, BUFx8 and BUFx12f, a skew
limit of 20 ps and a sink slew aim of 45 ps at SS, with clock wires estimated
on M5. The port budgets were read again once the tree stood, setup was
repaired at SS with 10 ps in hand and hold at FF with 12 ps. Routing used
M2 to M6 for signals and M4 to M6 for the clock, with a capacity reduction of
0.25 on every layer.

Every stage ran quickly, so each idea was tried on the full flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Clock tree and repair
     - 11 s
   * - Global route, repair, detailed route
     - 11 s
   * - Fill and checks
     - 3 s
   * - ECO round (nothing to repair)
     - 2 s
   * - GDS stream
     - 10 s
   * - Views, each corner
     - 3 s

Two things were found before the sign-off run. The routed stage first
reported exactly the global-route slack, because the extracted parasitics
did not reach the timer until they were written to a SPEF file and read back.
Fill with the RVT fill cells alone stopped the fill stage, because the LVT
cells need fill of their own flavour, so the fill list takes both.

Sign-off
--------

The whole run took 13 minutes. Timing, routing, DRC, LVS, grid, power and IR
passed. These lines failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 198 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: spine_op[3]
   FAIL  bench        14 of 15 items passed, 651 s
           fail run/test=tables: BENCH FAIL 112 errors, after: ERROR [6457000] edge 7103: tile 0 beat
           of edge 7095 (op 05, map row 38, half 0): dq_data pin 0 expected 55 got aa
   ERROR mutants      0 of 1 items passed, 678 s
   FAIL  gatesim      22 of 24 items passed, 761 s
   ERROR record       0 of 1 items passed, 0 s

Port buffers were put on every port at placement, but setup repair in the
placement stage later took the buffer of ``spine_op[3]`` out again and tied
the port to eight OR gates. ``scan_en`` had no port buffer at all, since case
analysis holds it and the port buffering leaves such ports out; it met only
buffers by chance. The fix puts a buffer on ``scan_en`` by hand and marks
every port net as not to be touched once the first repair is done. A check of
the next build found no port whose net reaches anything but a buffer.

The bench, mutant and gate-level failures are one fault: the ``tables`` test
fails on the RTL as well, with the bench of commit ``d51126f``. It is outside
the layout and is carried in ``signoff/pending`` while it stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Ports without a buffer
     - 1 (``spine_op[3]``)
     - 0
   * - Setup slack, SS
     - +35.9 ps
     - see run 02
   * - Hold slack, FF
     - +11.7 ps
     - see run 02
   * - Clock skew, latency at SS
     - 20.9 ps, 248 ps
     - see run 02
   * - Clock slew at TT
     - 25.3 ps
     - see run 02
   * - IR drop
     - 0.08%
     - see run 02

The sign-off run read the tile while a rebuild of it was under way (the top's
views depend on it), so its figures stand for this record only and were not
recorded.
