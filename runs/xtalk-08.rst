Crosstalk run 08: twice the spacing from 30 um of span, against the coupled pulses
==================================================================================

Run 06 found the top's data nets with coupled pulses over half the supply to
be mostly bus bits 40 to 50 um long that run side by side: the table words
into the spine head's slices, the head's writes to the branches and the
branch registers' wires into the tiles. They were under the 60 um of pin
span from which the route stage gives a net twice the minimum spacing, so
nothing kept their neighbours away. Run 07 spaced such nets in the ECO, on
routed wires, and a second pass did not route. This run gives them the rule
before the global route instead, by lowering the span to 30 um, so that the
router plans the room from the start.

Run
---

Worktree on the tree with taps (``top-09``, trial t10's flow) with
``long_net_span`` at 30 in ``flow/top/route.tcl``, from the route stage on,
on tile DEF ``e55ad425``. The final DEFs were extracted with
``flow/common/extract.tcl``, and the pulses read with ``make
crosstalk-pulses`` and the bound on the top alone with ``make crosstalk``.

.. code-block:: text

   long_spaced on 4613 nets over 30 um
   [INFO GRT-9038] Overflow: 6 tracks on 3 gcell edges, 3 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.

Trial p2 read the bound's setup at -4.4 ps (the head's
``head_cfg_wdata[7]`` into branch 0, 550 um of spine), with the ECO's bound
round keeping 4 ps in hand as before. Trial p3 keeps 10 ps there, since
the reroute after the round took back about 5 ps, and meets the bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - t10 (60 um)
     - p2 (30 um)
     - p3 (30 um, 10 ps)
   * - Top data nets at or over half the supply
     - 522
     - 195
     - 198
   * - of them into register data, enable, tile inputs
     - 315, 20, 187
     - 166, 11, 18
     - 167, 13, 18
   * - Worst pulse
     - 81.5%
     - 78.2%
     - 77.1%
   * - Bound, top alone: setup at SS, hold at FF
     - +0.5, +2.8 ps
     - -4.4, +1.9 ps
     - +1.3, +2.1 ps
   * - Sign-off's reading: func setup and hold, shift setup
     - +71.1, +11.3, +66.0 ps
     - +64.3, +12.0, +55.3 ps
     - +62.6, +11.9, +52.3 ps
   * - Routing violations
     - 0
     - 0
     - 0

Top DEF of p3: ``5f55f426``. Excerpts of the reports are in
``runs/pictures/crosstalk-1.4-trials.txt``.

What remains
------------

The tile inputs fell from 187 to 18 and the register data nets by half. The
worst that remain are table words into the spine head on M7, where the
rule keeps the minimum spacing because twice that did not route (x11), and a
BUFx6f or INVx2 drives 9 to 12 fF of coupling on them. The tile's own nets
were not changed: 245 of them stay over on the tile of ``tile-08``, where
spacing in run 07 cost the tile's bound 93 ps. The pulses stay open on the
pending list with these figures, after this second attempt.

Flat, on p3
-----------

The flat bound was read on p3 (``make crosstalk`` at the flat level, 43
minutes with six sessions of two threads):

.. code-block:: text

   level mode   corner     setup     bound       raw      hold     bound       raw   slews    caps
   flat  func   SS         57.66      1.27      1.27     31.36     -1.94     -1.94       0       0
   flat  func   FF        304.75    262.39    262.39     11.94     -0.56     -0.56       0       0
   flat  shift  SS         52.29      0.04     -4.02     31.36     13.47     13.47       0       0
   flat  shift  FF        493.71    435.55    435.55     11.94    -12.68    -12.68       0       0

Setup at SS meets the bound in every mode, and so does every register
path's hold at FF (+2.1 ps at worst, the tables into the spine head). The
miss is one input, ``scan_in[25]`` into a scan input of ``u_tile_6``, by
0.56 ps in func and 12.7 ps in shift. The flat budgets count from a tile
register, and the check traces no common clock path from that register into
another tile, so the input carries no credit for the tree they share down
to the top node. The crosstalk check (signoff/pending) keeps the flat row
open with these figures.

Not checked
-----------

* Sign-off was not run on p2 or p3.
* Power was not measured. The rule now covers 4,613 nets, against 2,744
  from 60 um on release 1.3's layout.
* The tile's pulses were estimated on ``tile-08``'s layout only.
