Top run 02: routing, the ECO round and the first sign-off groups
================================================================

Routing is no concern at the top. Global routing ends with no overflow and
the busiest layer, M4, at 5.4% of its tracks. Detailed routing takes under a
minute and leaves no violation. The 4,096 outputs leave each tile's south
edge and run straight down to their pins on M5 and M7, and the table words
cross the tile row over the centre channel and the two middle tiles on M7
(``pictures/top-02-centre.png``).

Timing moved more than expected in routing. The routed tile branches, on M4
and M6, came out up to 90 ps faster than the clock tree stage had estimated
them, the register tree 46 ps faster and the ``axi_clk`` trunk about the
same as estimated. At global route the timer read a spread of 150 ps in the
register tree that extraction does not show, and a hold repair there put in
16,000 buffers. Hold now waits for the ECO stage, which sets the trunk and
branch delays again on extracted wires, adding or taking out buffers, and
repairs what is left on the same wires.

Two sign-off runs of the timing, layout and deck groups followed. The first
failed ``electrical``:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst _16627_/B 0.3569 ns (at most 0.32)
   fail port_buffers: 400 ports meet logic with no buffer or pad between: axi_rst_n, dq_data[1016], ...

A tile output counts as logic, so every port now gets a buffer ahead of the
clock tree, and the ECO repair keeps a tenth of each slew limit in hand. The
second run passed ``electrical`` and ``lvs`` and missed hold on one port
path by less than a femtosecond:

.. code-block:: text

   fail hold/func/FF: -0.000584 ns (at least 0), scan_in[16] to u_tile_4/scan_in[0]

The sign-off picks its own reference pins for the port budgets, and read
that path 10 ps worse than the ECO session. The ECO repair now keeps 10 ps of
hold in hand and reads the budgets again after the clock edits. At that
margin the ``dq_*`` outputs, held at 12 ps by the trunk, took 3,739 buffers
in a second round for a few picoseconds each, so the trunk now holds them
at 20 ps. One round then suffices.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - First sign-off run
     - Second sign-off run
     - Now (flow's own timing)
   * - Setup, SS
     - -13.9 ps
     - +54.5 ps
     - passed
     - +28.7 ps
   * - Hold, FF
     - -28.3 ps
     - +10.1 ps
     - -0.0006 ns
     - +11.6 ps
   * - Slew misses
     - not read
     - 2
     - 0
     - 0
   * - Ports without a buffer
     - 400
     - 400
     - 0
     - 0
   * - Repair buffers
     - 4,466
     - 9,280
     - 9,280
     - 12,548, of them 4,173 at the ports
   * - Router violations
     - 0
     - 0
     - 0
     - 0

``sdc`` fails in both runs on the TAP ports. Their budgets in the
constraints count from the ``tck`` port and not from the tree's mean
arrival, which is 148 ps later at SS:

.. code-block:: text

   fail input_delay/func: tdi, tms: [-0.1482, 9.852] ns against the mean clock arrival at SS (min at most 0, max at least 10)
   fail output_delay/func: tdo, tdo_en: [0.1482, 10.15] ns against the mean clock arrival at SS (min at most 0, max at least 10)

The layout cannot mend that, so both rows stand in ``signoff/pending``
until the constraints take ``[at_mean_arrival tck]``. The sign-off's IR drop
at the bumps was 0.98% (limit 1.6%), with 1,032 feed points on the M9 straps
under 129 bumps.

The flat check of the tile interface (``make top-flat``), on the first run's
netlist, put each tile's input registers 13 to 44 ps after the branch
registers that feed them at FF, and 27 to 78 ps at SS. Setup across the tile
edge kept at least 61 ps and hold at least 13.7 ps at either corner.
