Top run 04: the top at the new tile outline, with its clocks rebuilt
=====================================================================

The tile grew to 139.32 x 46.44 um for 50% utilization of its finished cells
(`tile-07 <tile-07.rst>`_), and the top's floorplan followed it to
1,190.592 x 164.700 um (196,091 um2, against the 201,000 um2 of the limits),
with the same channels and bands. This record covers the four layouts of the
top that were built on that tile, each from the clock tree stage on, and
what each of them decided. The figures are the flow's own timing on
extracted wires unless a sign-off run is named.

Layout 1: tiles balanced against the top's registers
------------------------------------------------------

The trunk delay was set by the tiles' ``dq_*`` hold until run 03, which left
the tiles' registers 37 to 65 ps after the top's ``pg_*`` registers
(``make clock-skew`` on run 03: 65.1 ps from the port registers' mean at SS,
over the 45.5 ps bound). The trunk now balances the tiles' registers against
the top's own on the mean of the slow and fast corners, and the ``dq_*``
outputs take their hold from the output path.

The register trunk needed 11 BUFx4 at the tree stage and 5 more in the ECO,
and the ECO ended far off:

.. code-block:: text

   ECO eco_1: setup -256.6 ps, hold -3.2 ps after the round
   u_tile_gates.g_gate[7].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  894.27 1151.06 -256.78 (VIOLATED)

Each tile's clock gate stood beside the clock root, so it was clocked about
400 ps at SS before the enable register that drives it, which now hung
behind the padded register trunk. Extraction also put the tile branches 190
ps later at SS than the tree stage's estimate, but only 70 ps later at FF,
so the trunk that matched them at one corner missed by 44 ps at the other.

Layout 2: register trees on branches of their own
--------------------------------------------------

The register trees of ``clk`` and ``axi_clk`` now hang at the end of a branch
built like the tiles' (eight BUFx12f over 520 um, with a detour), and each
tile's gate stands at the end of its branch beside the tile. Before any trunk
delay the tiles' registers came out 38.4 ps early at SS and 40.5 ps early at
FF, so the two sides now track each other across the corners within 2 ps.
The gate enables met setup. What was left missed on the spine:

.. code-block:: text

   u_spine.g_branch[0].u_branch.spine_addr[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1607.71 1643.76  -36.05 (VIOLATED)

The path runs 550 um from the spine's head to the westmost branch register
through 24 BUFx2 and BUFx3 repeaters at about 30 ps each. The die is 97 um
wider than run 03's, and the extraction now counts the vias' resistance
(below). In run 03 no setup path had less than 92 ps. The repair's price of
area had stopped it 40 ps short.

Layout 3: repair effort
-----------------------

Repair at the tree, at global route and in the ECO now runs at a higher
effort with a higher price on period against area, and the ECO's second
round repairs on the routed database with the router on each touched net
(the hooks in ``tools/``). Setup closed (+0.2 ps in the flow), hold stood at
13.1 ps. The flat clock check then passed the port registers (26.9 ps from
their mean at SS, 12.7 ps at FF) but missed on ``axi_clk``:

.. code-block:: text

   FAIL slow: axi_clk's mean insertion is +48.1 ps from clk's, over 45.5 ps

The trunk pad had added a BUFx4 for a gap of 1.6 ps and overshot by 18 ps.
A delay buffer that overshoots by more than the gap it closes now comes out
again.

Layout 4: the grid
------------------

An OpenROAD grid analysis of run 03's layout, with the sign-off's layer and
via resistances and 15 mW a tile, read 15.6 mV (2.48%) at the tiles, over the
top's 1.6% share. Making one layer ideal at a time showed where it builds
up: ideal M8 and M9 took it to 6.8 mV, ideal M7 to 8.4 mV, and ideal V6 and V7
changed it by under 1 mV. M8 and M9 carry power alone, so they now run at
their widest (2 um) and closest (1 um apart) every 6 um, and M7 has twice as
many straps (every 4.6 um). The same analysis of layout 4 reads 7.66 mV
(1.22%) at 15 mW a tile. The tile's own full-load power in sign-off is
11.94 mW (``tile-07``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Layout 4
   * - Setup, SS (sign-off, ``--only slack,clocks,electrical``)
     - +92.5 ps
     - +18.8 ps
   * - Hold, FF (sign-off)
     - +2.4 ps
     - +12.2 ps
   * - Hold, FF (flow's ECO)
     - about +12 ps
     - +12.5 ps
   * - Port registers from their mean, SS and FF (``make clock-skew``)
     - 65.1 ps, 37.5 ps
     - 18.8 ps, 18.1 ps
   * - ``axi_clk`` mean against ``clk``, SS and FF
     - +26.0 ps, -9.6 ps
     - +23.2 ps, -13.3 ps
   * - Mean clock arrival at the top's registers, SS and FF
     - 654 ps, 366 ps
     - 768 ps, 450 ps
   * - Hold buffers, of them on ``dq_*``
     - 5,275, 2,506
     - 14,118, 10,584
   * - Setup repair buffers (``rebuffer``)
     - 2,797
     - 11,907
   * - Grid drop at 15 mW a tile (own analysis)
     - 15.6 mV
     - 7.66 mV

The hold buffers moved. Before, the late tiles gave ``dq_*`` their hold and
the tiles' inputs from the branch registers took the buffers. Now the tiles
are balanced, and the 5% derates on the clock paths that the tiles and the
top's registers do not share (about 450 ps each at FF, sharing only the port
net) take some 30 ps from each ``dq_*`` hold, which the top's hold repair
makes up on the output wires below the tiles with 2.6 delay cells each. A
trial that asked the tile for 55 ps of output hold instead put 1,125 more
delay cells into each tile (9,000 in all) and left the tile's ``dq_*`` setup at
1.7 ps, so it was not kept. The setup repair buffers are the price of the
higher repair effort, mostly repeaters on the long spine wires.

Layouts 5 and 6: the router's last markers
-------------------------------------------

Layout 4 left two markers in the router's own check of the final database:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VDD net:u_tile_3_clock_pin31950
   	bbox = (519.7920, 72.4670) - (519.8160, 72.5080) on Layer M5

The tiles' clock pins are on M5 at their north edge, and over ``u_tile_3``
and ``u_tile_4`` an M5 strap of the top ended 0.15 um right above the pin,
so every route into the pin touched the strap's end. M5 straps that end
within 0.3 um of a tile's clock pin now start 3 um further north, with their
vias and landing pads (six straps, over ``u_tile_1`` to ``u_tile_6``). The
first try also took out the rails' own vias, which run the die's width, and
the grid check stopped on 249 cut-off cell pins; the second left a 7 nm
notch to a landing pad. Layout 5 was clean of markers but ended 15.5 ps
short of setup on ``u_tile_0/spine_valid``, where the repair had stopped
working on the ends that missed most. Without that setting, and with up to
six repair rounds on the routed database, layout 6 ended at +1.7 ps of setup
and +10.1 ps of hold in the flow's timing, with no marker. Layout 6 is the
one signed off.

Correlation
-----------

The flow's extraction read the cut layers' resistance from the technology
LEF, which has none, while sign-off sets the kit's. On run 03's worst hold
path the flow read the tile branch 7 ps faster and the data 4 ps slower than
sign-off, 11.5 ps in all. The flow now sets the platform's via resistances
before every extraction, and its ECO read 12.5 ps of hold where sign-off
read 12.2 ps. The reference pins of the port budgets differ little: a
session with only the fast corner (as sign-off runs it) and the flow's
session with both corners read the worst AXI input hold of run 03 as 13.7
and 12.3 ps, against sign-off's 13.0 ps. The ECO keeps 10 ps of hold in hand.
