xtalk-11: room on M7 for the table words across the tile row
=============================================================

The coupled pulses of the top's data nets stayed over the count held for
them after ``xtalk-10``: 276 of the top's nets reached half the supply in
the estimate on top DEF ``f2a0ff34`` (``release-1.6-02``), against 198 held
in row ``glitch:top:*``. The added nets are the table words, 256 ``map``
and 64 ``op`` bits from the table reader's hold registers between the maps
down to the spine head's slices under the centre channel. They cross the
tile row on M7, the top's only layer over the tiles, at the minimum
spacing, with a charge share of 0.59 on average and up to 0.83; the share
alone sets the pulse, so only the wires' geometry can cure it
(``xtalk-10``). Spacing them on M7 did not route there (trials n1 to n5 of
``xtalk-10``), since the straps take a third of M7 over the tiles and the
crossing wires already filled the rest at the minimum spacing.

This record gives the floorplan trials of this round and the layout that
was kept. Every trial started from the rebuilt layout of ``da5c682`` (tile
DEF ``e55ad425``, top DEF ``f2a0ff34``, bit for bit as in
``release-1.6-02``; ``make tile-final tile-views`` and ``make top-final
top-sources`` in two invocations, 6 threads) and reran the stages that its
change touched, 6 threads. The patches of the trials that were not kept are
in ``runs/patches/`` and apply with ``git apply`` to ``da5c682``'s files.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - h1 (``patches/xtalk-11-h1-head-north.diff``)
     - the spine head moved into the north band in two halves, 50 x 20 um at the band's south edge west of the op table and east of map 1, each with the slices, address copy and valid bits of its side of the tile row, so that each slice would cross over its own tile; the nets that cross the tile row into captured inputs at three times the minimum spacing on M7; the global router counting the M7 tracks that the straps take over the tile row (31.5%, measured over ``u_tile_4``)
     - 347 crossing nets; global route with 18 tracks of overflow, as before. Detailed routing fell from 74,214 to 12,965 violations in three rounds, 10,717 of them in the north band between x = 500 and 600 um: map 0's and the op table's words, on their way west from the hold registers, squeezed under the SRAMs' south edges, where the layers under M5 are free for 3 um only. Stopped
   * - h2 (``patches/xtalk-11-h2-head-north-tall.diff``)
     - h1 with the halves as tall as the maps (25 um wide), so that the words could run straight across the SRAMs on M6, and the register bus and the reset, which feed both sides, left under the centre channel
     - detailed routing ended clean (65,979, 19,192, 7,003, 3,295, 0). In the ECO, the reroute of the ``eco_limits`` round (24 nets) ended with 1,440 violations, 1,401 of them at map 0's pin edge (x = 550 to 600 um in the north band), and the extraction refused the layout (399 touching nets). Stopped
   * - h3 (``patches/xtalk-11-h3-maps-outward.diff``)
     - h2 with the maps turned to face away from each other (map 0 west, map 1 east), the op table 40 um west of map 0, and each half of the head on its map's pin side
     - detailed routing 78,503 to 11,218 violations in five rounds, 8,550 of them over and beside map 0. By the table reader's ports, map 0's address and write data and the read data that the reader also sends out (``map0_rdata``) come from or go to the logic between the maps, and now cross map 0; this was read from the RTL, not traced in the layout. Stopped
   * - c1 (``patches/xtalk-11-c1-crossing-spacing.diff``)
     - the head where it was; the crossing nets at three times the minimum spacing on M7, and the global router counting the straps' 31.5% over the tile row
     - 610 crossing nets; the global route did not converge (9,129 tracks of overflow on 5,841 gcell edges after 13 extra rounds, against 8 tracks on 5 edges before). The spaced words do not fit between the straps near the centre channel. Stopped
   * - p1
     - c1, and over the tile row within 55 um of the centre channel only every fourth pair of M7 straps, as under the tiles in the spine band; the global router counts the straps window by window (31.3% over the tiles, 7.8% to 11.6% in the stretch)
     - global route with 20 tracks of overflow. Detailed routing fell from 74,251 to 615 violations in four rounds and then stayed at 613 to 618 for five more: 607 shorts on M7, six pairs of crossing nets on one track each over the whole tile row, near the centre channel. Stopped
   * - p2
     - p1 with a further 15% of M7's free tracks over the tile row kept from the global router
     - detailed routing ended clean in 861 s (75,006, 27,368, 14,089, 7,989, 0). In the ECO, whose incremental global routes had neither the straps' share nor the headroom, the last functional round under the bound (1,282 buffers, 3,511 nets rerouted) stayed at 290 to 337 violations from its seventh round on: three pairs of crossing nets on one M7 track over the tile row, as in p1. Stopped
   * - p3
     - p2 with the stretch 80 um either side of the centre channel
     - detailed routing stuck at 502 violations after eleven rounds, five pairs of crossing nets on one M7 track over the tile row. Stopped
   * - p4 (not kept)
     - p2, with the ECO round's detailed route held to 20 rounds, and the nets of the violations that it leaves unrouted and routed again
     - the last functional round ended its 20 rounds with 43 violations; routing its 15 nets again took the router's pass over the whole top from 934 to about 14,000 violations. Stopped
   * - p5 (``patches/xtalk-11-p5-crossing-stretch.diff``)
     - p2, with the ECO counting M7 over the tile row as the route stage does, before its rounds (``flow/top/m7_room.tcl`` in the patch)
     - the ECO's limits round (62 nets of its own, 1,485 in its incremental global route) stayed at 290 to 336 shorts on M7 from its sixth round on, again pairs of crossing nets on one track. A ``make signoff`` of this flow (commit ``6cf0d7a``) was started and stopped in the tile's sign-off once this was seen. Stopped
   * - p6 (``patches/xtalk-11-p6-held-crossing.diff``)
     - p5, with the 1,034 nets that carry the crossing rule in the ECO and the 2,009 cells on them (tiles and SRAMs aside) held through the rounds
     - the bound round's detailed route gave up after 6 rounds with 2,633 violations around the held cells, in the north band and the spine band between x = 550 and 650 um, and the extraction refused the layout (917 touching nets). Stopped
   * - p7 (``patches/xtalk-11-p7-crossing-released.diff``)
     - p5, with the 1,034 nets that carry the crossing rule given the long nets' rule at the start of the ECO, so that a round reroutes them at the minimum spacing on M7 and leaves the others as routed
     - the bound round's detailed route gave up after 6 rounds with 1,073 violations in the north band and the spine band between x = 550 and 650 um, around the hold registers and the head, and the extraction refused the layout (366 touching nets). Stopped
   * - p8 (the flow of ``f22dde5``)
     - p2 with a quarter of M7's free tracks over the tile row kept from the route stage's global router (15% in p2) and nothing set in the ECO (as p2), and an ECO round's detailed route held to 20 rounds and called a second time where it leaves violations
     - route stage clean (74,304, 27,672, 14,631, 9,072, 8, 4, 0), global route 1,115 tracks over the counted capacity. In the ECO the limits round's route gave up after 8 rounds with 2,388 violations and the last functional round's ended its 20 rounds with 2; the second call closed both. Final top DEF ``42de7aad``: the ECO's own report reads setup +26.4 ps and hold +11.9 ps over the corners, and the pulse estimate 120 of the top's data nets over half the supply (below)

Pulses on p2's routed top
-------------------------

p2's ECO did not close, so the pulse estimate was first read on p2's
routed top before its ECO: its ``9_finish`` database, written to a DEF
(``fb4313f7``) for this, its parasitics from ``signoff run --only
parasitics`` and ``make crosstalk-pulses`` with the tile's
(`pictures/xtalk-11-p2-pulses.txt <pictures/xtalk-11-p2-pulses.txt>`_,
excerpt):

.. code-block:: text

   class              nets   worst   over
   register_data      6601   68.5%     44
   register_enable     551   70.4%      4
   sram_inputs         195   27.4%      0
   tile_inputs         992   71.6%     58

106 of the top's data nets reach half the supply there, against 276 on
``release-1.6-02``'s final top and the 198 held, and the check leaves
them open under row ``glitch:top:*`` ("nothing else failed"); the worst
is a tile input at 71.6%. Which of the 106 are table words was not
counted. This is a reading before the ECO, whose repairs and reroutes
change the wires that it reads (on release 1.4 its hold cells at the
slices hid the long wires from the estimate, ``xtalk-10``), and before
sign-off's timing of the layout, so it shows that the cure reaches the
cause, not what a finished top would read.

Pulses on p8's final top
------------------------

p8's final top, with its parasitics from ``signoff run --only
parasitics`` and ``make crosstalk-pulses`` with the tile's
(`pictures/xtalk-11-p8-pulses.txt <pictures/xtalk-11-p8-pulses.txt>`_,
excerpt):

.. code-block:: text

   class              nets   worst   over
   register_data      6660   70.0%     51
   register_enable     556   66.5%      7
   sram_inputs         222   28.0%      0
   tile_inputs         992   72.9%     62

120 of the top's data nets reach half the supply, against 276 on
``release-1.6-02``'s top and the 198 held in row ``glitch:top:*``, which
the check leaves open ("nothing else failed"); the tile's 245 are as
held. The worst is a tile input at 72.9%. Which of the 120 are table
words was not counted. The timing under the crosstalk bound, the flat
levels and sign-off of this layout are read by ``make signoff`` on the
commit that carries its flow (``release-1.7-01``), not here.

What the trials show
--------------------

* The cause is the room on M7 over the tile row. With every strap pair in
  place the straps and their clearance take 31.3% of M7's tracks there,
  and the 610 nets that cross the row into captured inputs, spaced three
  times the minimum, do not fit near the centre channel (c1). Thinning the
  straps to one pair in four within 55 um of the centre channel gives them
  room, and with 15% of the free tracks kept from the global router the
  route stage ends clean (p2).
* Moving the head into the north band instead (h1 to h3) moves the crush
  to the SRAMs: the table words, or with the maps turned the maps' other
  buses, must then pass the maps, where only M5 to M7 are free (the SRAMs
  block M1 to M4), and the violations gathered at map 0 and its pin edge.
* The ECO's rounds reroute a few hundred to 3,700 nets with each repair,
  the crossing nets among them, and their detailed routes can end with
  pairs of crossing nets on one M7 track across the whole tile row, which
  the router's windows cannot part (p2, p5). Destroying those nets' wires
  (p4), holding them (p6) or rerouting them at the minimum spacing (p7) did
  not close. A second call of the detailed router on the wires that the
  first leaves, with a quarter of the free tracks kept at the route stage,
  closed every round (p8).

What is kept
------------

p8: commits ``f22dde5`` (flow) and ``c3d5441`` (plan and integration
notes). ``6cf0d7a`` and ``a7b0025`` carried p5 and were taken back at
``849bbdf`` before p8 ran. Row ``glitch:top:*`` keeps its held count of
198; p8's top reads 120.

Pictures of p8's final top (DEF ``42de7aad``), drawn by ``make
top-release-picture`` from the trial's build:
`pictures/top-14-blocks.png <pictures/top-14-blocks.png>`_ and its centre
``top-14-blocks-centre.png``. Against ``top-13-blocks-centre.png``
(``release-1.6-02``) the table words cross ``u_tile_3`` and ``u_tile_4``
over a wider stretch. The flat crosstalk bound (row ``crosstalk:flat:*``,
whose figures come from top DEF ``f2a0ff34``) was not read on p8's layout.
