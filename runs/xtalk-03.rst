Crosstalk run 03: why delay cannot close the bound between the spine and the tiles
===================================================================================

This record reads the crosstalk report of the release 1.3 run
(``make crosstalk`` inside ``make signoff`` at ``a245af4``; tile DEF
``7057510``, top DEF ``d54b2d0``). Nothing was rebuilt. It asks whether the
paths that miss the bound at the top and flat could be mended by delay
(hold cells or slower cells) or by moving registers between clock
branches, the cures that the ECO can make.

Same class, both checks
-----------------------

From the report's path classes (worst slack in ps; sign-off's reading, the
bound, the loss between them):

.. code-block:: text

   top   func   SS  setup branch_to_tile             121.89   -38.36  160.25
   top   func   FF  hold  branch_to_tile              47.19   -64.83  112.02
   flat  func   SS  setup branch_to_tile             121.12   -93.73  214.85
   flat  func   FF  hold  branch_to_tile              47.98   -91.70  139.68
   top   func   SS  setup spine_head_to_branch       110.30   -59.73  170.03
   top   func   FF  hold  spine_head_to_branch        27.10   -13.22   40.32
   top   func   SS  setup pg_inputs                  101.72   -77.62  179.34
   top   func   FF  hold  pg_inputs                   25.36   -81.01  106.37

The branch-to-tile class misses both setup and hold under the bound. The
two checks of one path share its data delay: delay added for hold at FF
comes back at SS about 1.6 to 2 times larger, so a class whose setup and
hold both miss has no delay that mends it. The bound's loss on these paths
is mostly clock: at the top, the registers' clock arrivals under the bound
spread from 334.6 to 551.2 ps at FF (sign-off's reading) to 297.4 to 599.9 ps
(the bound), 37 ps earlier at the early end and 49 ps later at the late end;
at SS 580.7 to 983.1 ps become 524.3 to 1,065.2 ps. The register tree and the
tile branches meet only at the clock port, so a path between them takes the
whole spread.

Moving the boundary
-------------------

Hanging the spine's branch registers on their tile's branch, beside the
tile's clock gate, would give branch-to-tile paths almost their whole clock
path in common, and the timer credits that part back (CRPR). It moves the
boundary to the head-to-branch paths instead, which cross the die on the
spine's long wires: they lose 170 ps of setup under the bound today with
the clock paths they share, and would then lose their hold credit too
(40 ps today), with the same lack of a delay that mends both. That change
was therefore not built.

What would close it
-------------------

- Less coupling on the unshared clock paths. The trunks, branches and the
  tree above the leaves already have twice the minimum spacing and still
  couple 29.6% of their capacitance on the mean (release 1.3). Spacing
  reduces only the coupling to neighbours on the same layer; how much of
  that share lies across layers was not measured.
- A shorter unshared clock path: the register tree alone grew 106 ps
  between releases 1.2 and 1.3 (``top-08``).
- A windowed reading, which the plan allows where a neighbour cannot
  switch in the victim's window (doc/plan.rst, Crosstalk). OpenSTA has none,
  and none was written.

None of these was tried in release 1.3 or 1.3.1; the three rows
``crosstalk:*`` of signoff/pending stay with this record named.
