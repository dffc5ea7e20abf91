Top run 06: the signed-off top
==============================

Run 06 is the top of commit ``21ae261``, built in the clean checkout of
`top-05 <top-05.rst>`_ after the two fixes that its first sign-off called
for: the supply sources on the M9 straps that lie under each bump, and every
fourth M7 pair under the tiles kept in the spine band. Only the grid
changed, so the top was rebuilt from its grid stage (DEF ``ed77e22f``), and
the tile is the one that ``make signoff`` signed off (DEF ``fe6fd894``). The
flow's own timing ended at +0.0 ps of setup and +11.1 ps of hold, with no
router marker. The whole sign-off, recorded, took 32 minutes with 10 jobs:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1235 s
   PASS  drc          3 of 3 items passed, 1921 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS minotaur_dg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures of this run and of the tile's run in
``make signoff``. The project's own checks then ran on the same layouts in
the same checkout, and all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 03
     - Run 06
   * - Setup at SS, hold at FF
     - 0
     - +92.5 ps, +2.4 ps
     - +19.5 ps, +11.2 ps
   * - Port skew (sign-off), clock latency at SS, clock slew at TT
     - 45.5 ps, none, 60 ps
     - 15.7 ps, 678 ps, 30.8 ps
     - 22.0 ps, 802 ps, 26.1 ps
   * - Port registers from their mean, flat, SS and FF, every mode
     - 45.5 ps
     - 65.1 ps, 37.5 ps
     - 15.9 ps, 22.1 ps
   * - ``axi_clk``'s mean against ``clk``'s, SS and FF
     - 45.5 ps
     - +26.0 ps, -9.6 ps
     - +25.5 ps, -17.9 ps
   * - Flat timing, setup and hold; across a tile edge
     - 0
     - +36.2 ps, +11.3 ps; hold +2.9 ps
     - +4.0 ps, +11.5 ps; +53.1 ps, +32.6 ps
   * - IR drop, VDD and VSS, at the power of the window
     - 1.6%
     - 1.04%, 0.92% (whole run, 50.3 mW)
     - 0.97%, 0.72% (full load, 137.9 mW)
   * - IR drop of tile plus top at 1.25 times full load, VDD and VSS
     - 3%
     - not computed
     - 1.60%, 1.28%
   * - Die
     - 201,000 um2
     - 1,093.824 x 160.380 um
     - 1,190.592 x 164.700 um, 196,091 um2
   * - Standard cells placed, area
     - none
     - 24,367, 3,294 um2
     - 44,919, 5,063 um2
   * - Hold buffers, of them on ``dq_*``
     - none
     - 5,275, 2,506
     - 11,785, 8,477
   * - Setup repair buffers (``rebuffer``, ``load_slew``, ``max_length``)
     - none
     - 3,162
     - 17,182
   * - Mutants, coverage (lines, branches)
     - 85% and 70%, 90%
     - 96.7% and 95%, 98.8% and 93.2%
     - 100% and 100%, 98.8% and 93.2%

The worst VDD drop now lies at ``u_tile_4``'s supply pins (6.14 mV), and the
worst VSS drop at ``u_tile_0``'s (4.55 mV); the spine band no longer leads.
The IR maps at 1.25 times full load are ``pictures/ir_top_VDD.png`` and
``pictures/ir_top_VSS.png`` (``make ir-report``).

The top carries about three times the repair cells of run 03, which cost
area and power at full load. The hold cells moved to the ``dq_*`` wires when
the tiles were balanced against the top's registers (`top-04 <top-04.rst>`_),
and the setup repair buffers come from the higher repair effort that the
wider die and the extracted via resistance called for, most of them
repeaters on the long spine wires. The top's own cells draw about a fifth of
the chip's standard-cell power at full load (``power-01``), so the two-tile
ratio sits close to its limit. Fewer, larger repeaters on the spine are the
first place to look for that power. The layout pictures are
``pictures/top-06.png`` and ``pictures/top-06-centre.png``, drawn by
``make top-route-picture`` and scaled down.
