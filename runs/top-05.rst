Top run 05: make signoff from a clean checkout
=============================================

``make signoff`` ran once from a fresh clone of commit ``8a5dee4`` with an
empty ``build/``: synthesis and the layout of both levels to GDS, the tile's
whole sign-off, the top's whole sign-off, then the project's own checks, with
both sign-off runs recorded. It took 1 hour 28 minutes with 8 threads for
the layout steps and 8 jobs for each sign-off run: 12 minutes to the tile's
verdict, 38 for the top's run and 30 for the own checks. The layouts came out
byte for byte as built before in the working tree (tile DEF ``fe6fd894``,
top DEF ``93ae1f18``).

.. code-block:: text

   PASS minotaur_tile: SIGNOFF PASS minotaur_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL minotaur_dg: SIGNOFF FAIL minotaur_dg (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   13 passed, 3 failed

(``lock`` is not applicable because the clone has no locked files beside it;
the working tree's lock check passes.)

Three things failed, each with its own cause.

``ir`` at the top stopped before it solved:

.. code-block:: text

   ir drop/VDD error power.sources: ['M9', 39.404, 25.35] lies on no wire of VDD

The bumps stand 50 um apart and the new M9 straps 6 um apart, so a strap
lies under the middle of only every third bump. The generator of the supply
sources still put its points on straps at the bump's middle and 6 um to
either side. It now puts them on the straps of the bump's net wherever they
fall under the pad, and refuses any point that lies on no strap of its net
(it names the same point as the sign-off did on the old generator). The
top's whole run was repeated on the same layout with the new sources and
solved:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1263 s
           fail drop/VSS: 1.96 % (at most 1.6), 12.3 mV at load_slew40643 (662.553, 23.22)

The worst drop lies in the spine band, under ``u_tile_4``. To leave M7 free
for the 4,096 output wires, the grid kept M7 straps there only in the
channels and margins, 147 um apart, so the band's M6 straps carried its
current up to 70 um sideways. The band holds the spine registers, the output
buffers and the delay cells of every ``dq_*`` wire, all of which switch every
cycle at full load. Every fourth M7 pair under the tiles now stays in the
band (18.4 um apart), which leaves the output wires four fifths of the M7
tracks there. That top was rebuilt and signed off again
(`top-06 <top-06.rst>`_). The run was stopped once ``ir`` had failed.

``gating-share`` read the tile's LEF from the folder of the preliminary tile
views, which a clean build never makes, and stopped on the missing file. It
now takes the views that the top was built with, and it and the SLVT share
are judged on the final layouts. ``ir-report`` had no top run to read.

The own checks that passed here on the same layouts, and their figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tile-check``, ``top-check``
     - pass; the top's peak window density on the placed layout 61.4%
   * - ``scan-shift``
     - all 4 tile chains and all 37 top chains shift with their length and parity
   * - ``flat-timing``
     - setup +16.4 ps, hold +10.4 ps; across a tile edge at least +16.4 ps and +33.6 ps, in func, shift and mbist at SS and FF
   * - ``clock-skew`` (func, shift, mbist)
     - port registers within 45.5 ps of their mean, ``axi_clk``'s mean within 45.5 ps of ``clk``'s, at SS and FF
   * - ``bist-gates``
     - 20 runs pass: RUNBIST clean and with a stuck bit in each SRAM, zero delay and with SDF at SS and FF
   * - ``bench-x``, ``tile-regs``, ``review-tests``, ``review-bist``
     - pass

The top's figures of the first run, all checks but ``ir``: setup +11.4 ps,
hold +10.8 ps, power 138.8 mW over the full-load window (the tiles at their
own run's 11.94 mW each, and the SRAMs counted twice, by their Liberty files
and by ``macro_mw``), 5,345.7 um2 of standard cells, die 196,091 um2.
