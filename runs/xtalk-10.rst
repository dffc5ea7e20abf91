xtalk-10: release 1.5's crosstalk regression traced against release 1.4
=======================================================================

Release 1.5's top (commit ``d510a7c``, top DEF ``1f80fd1c``) read worse in
``make crosstalk`` than the misses listed before it (commit ``9be8539``):
277 of the top's data nets with a coupled pulse at half the supply or more
(198 listed), and the flat bound's hold from ``scan_in`` into the tiles at
-7.43 ps at FF and -6.49 ps at SS in func and mbist (-0.56 and -1.94 ps
listed). This record compares release 1.4's top (DEF ``5f55f426``) with
release 1.5's net by net and path by path, and gives the trials of the
mends.

Both layouts were rebuilt bit for bit from their commits for this
(``make tile-final tile-views``, then ``make top-final top-sources`` in a
second invocation, 6 threads): tile DEF ``e55ad425`` in both, top DEFs
``5f55f426`` (``9be8539``) and ``1f80fd1c`` (``2e0f669``, which lays out as
``d510a7c``). Their sign-off parasitics came from ``signoff run
--only parasitics`` on each. The figures below come from ``make
crosstalk-pulses`` and ``make crosstalk XT_LEVELS="top flat"`` on each
(the second read the flat func and mbist sessions of both layouts; it was
stopped in the flat shift sessions, whose figures release-1.4 and
release-1.5 give), from ``checks/crosstalk.py --over-list`` and
``checks/pulse_nets.py`` (3d1534d) and from ``checks/crosstalk_path.sh``
(f5e3a81).

Coupled pulses at the top
-------------------------

``checks/pulse_nets.py`` on the two over-threshold lists
(`pictures/xtalk-10-pulse-nets.txt <pictures/xtalk-10-pulse-nets.txt>`_,
generated):

.. list-table::
   :header-rows: 1

   * - Nets at half the supply or more
     - Release 1.4
     - Release 1.5
   * - All of the top's
     - 198
     - 277
   * - Into the spine head's slices (``u_spine.g_slice[]``), the table words
     - 53 (44 into ``map`` D pins)
     - 174 (143 into ``map`` D pins, 27 into ``op``)
   * - Into every other group
     - 145
     - 103
   * - Mostly on M7
     - 142
     - 226
   * - Whose named pins an over-threshold net of the other layout reaches too
     - n/a
     - 40 of 277

The whole rise is in the table words, the 256 ``map`` and 64 ``op`` bits
that the table reader in the north band sends down to the spine head
below the tile row. Over the tiles M7 is the top's only routing layer, and
the words cross there side by side. Their wires are the same in both
layouts (drivers near y = 74 to 85 um, slices at y = 5 to 18 um, about
80 um of M7 at the minimum spacing, since the long-net rule spaces M1 to M6
only). What differs is the pin at their end. Reading the DEFs, the nets
into the slices' ``map`` and ``op`` D pins were driven by:

.. code-block:: text

                      placed DEF    before the ECO's bound round    final DEF
   release 1.4       320 logic     260 logic, 38 hold, 22 slew     176 logic, 129 hold cells, 15 slew
   release 1.5       320 logic     254 logic, 2 hold, 64 slew      254 logic, 2 hold cells, 64 slew

On release 1.4 the ECO's hold repair under the bound put 129 delay cells
right at the slices (its bound hold read -18.6 ps before the bound round
and -0.5 ps after the recovery, so the ``eco_limits`` round ran too). The
long M7 wire then ended at a delay cell, and the net into the register was
a short local one; the estimate judges only nets into registers, clock
gates, SRAMs and tiles, so it did not count the long wires. On release 1.5
the table words met hold under the bound without them (bound hold -11.2 ps
before the bound round, +2.3 ps after the recovery, no ``eco_limits``
round), the long wires end at the registers, and they are counted. The
mean length of those nets is 35.4 um on release 1.4 and 75.7 um on
release 1.5.

So the added nets come from no change of the wires: the coupling of the
table words over the tiles is the same in both layouts, and release 1.4's
lower count came from hold padding that happened to sit at the receivers.
The charge share of the nets into the slices, from the sign-off SPEF at SS
by the layer that carries most of each net:

.. code-block:: text

   release 1.5   M7 long_spaced (minimum spacing on M7)   234 nets  share mean 0.59, max 0.83, 154 over 0.55
                 M3 long_spaced (twice the spacing)         58 nets  share mean 0.35, max 0.58
                 M5 long_spaced (twice the spacing)         27 nets  share mean 0.33, max 0.54
   release 1.4   M7 long_spaced                             93 nets  share mean 0.52, max 0.79
                 M3 long_spaced                            119 nets  share mean 0.26, max 0.58

For the worst of these nets the estimate's ramp bound reads 147% to 750%
of the supply (1.7 to 6.0 kohm of driver and wire against 8 to 13 fF of
coupling, with a 10 ps aggressor edge), well above their charge share, so
only the share counts: a
stronger driver or a repeater does not bring a stretch on M7 at the
minimum spacing under half the supply.

Flat hold from ``scan_in``
--------------------------

The worst path in func at FF under the bound, on each layout (excerpts in
`pictures/xtalk-10-scan-in.txt <pictures/xtalk-10-scan-in.txt>`_):

.. list-table::
   :header-rows: 1

   * - Layout
     - Top alone
     - Flat
     - Reference register of the budget, top alone / flat
   * - Release 1.4, ``scan_in[25]`` into ``u_tile_6``
     - +3.84 ps
     - -0.56 ps
     - ``u_spine.g_slice[3].op[2]``, early arrival 313.33 ps / a ``u_tile_1`` register, 326.95 ps
   * - Release 1.5, ``scan_in[5]`` into ``u_tile_1``
     - +7.47 ps
     - -7.43 ps
     - ``u_spine.head_cfg_wdata[8]``, 323.06 ps / a ``u_tile_5`` register, 326.13 ps

The input budgets count from the register nearest the mean clock arrival.
At the top alone that is a register of the top and the tile is its timing
view; flat it is a tile register, with no common clock path credited into
another tile. On release 1.5's path the tile side read 19.9 ps worse flat
than its view (the capture register's late arrival 153.8 ps below the
tile's clock pin plus 8.4 ps of hold, less 65.3 ps of the tile's own input
hold cells, against 77.0 ps of hold in the view), and the flat reference
stood 3.1 ps later than the top's. On release 1.4 the flat reference stood
13.6 ps later than the top's and took back most of the tile's share, so
the flat reading was only 4.4 ps under the top's. On release 1.5 both the
top's and the tiles' registers clock about 10 ps later than on release 1.4
in sign-off's reading (the top's reference at 323.06 against 313.33 ps
early, the tile registers' flat mean 9.5 ps later), but the flat reference
register's arrivals spread 113.2 ps under the bound against a mean of
102.2 ps (92.0 ps against 96.3 ps on release 1.4), so its early arrival
stayed where it was and the gap grew to 14.9 ps.
The ECO pads these inputs only to +2 ps under the bound at the top alone, and it cannot see the tile's share.

Trials
------

Every trial started from release 1.5's build (routed stages of
``2e0f669``, which lay out as ``d510a7c``) and reran the stages that its
change touched, 6 threads unless said. The route patches are kept in
``runs/patches/`` (not part of the flow) so that the work can go on; n1's
reads its factor from ``TOP_JUDGED_M7_SPACING`` in the environment, and
n4's patch adds ``TOP_CROSSING_M7_SPACING`` and ``TOP_M7_ADJUSTMENT`` to
``flow/top.mk``. Each applies with ``git apply`` to those files as they stand from ``2e0f669`` to ``c06a137``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - n1 (``patches/xtalk-10-n1-judged-spacing.diff``)
     - every long net into a register, clock gate, SRAM or tile (2,265 nets) spaced on M7 to M9 too, 3 times or 4 times the minimum
     - detailed routing did not converge: 3 times, 89,372 to 30,572 violations in 5 passes; 4 times, stuck at 380 (375 shorts on M7) from the third pass; stopped
   * - n2 (``patches/xtalk-10-n4-crossing-spacing.diff`` without the M7 adjustment)
     - only the long nets that cross the tile row into captured inputs (610 nets), 3 times or 2 times on M7
     - stuck at about 600 (3 times) and 476 (2 times) violations, nearly all shorts on M7; stopped
   * - n3 (``patches/xtalk-10-n3-crossing-cures.diff``)
     - no spacing on M7; the router's noise cures on the 567 nets across the tile row into captured inputs (1,468 buffers in 764 nets, against 342 in 158)
     - stuck at 651 violations (642 shorts on M7) from the sixth pass; stopped
   * - n4 (``patches/xtalk-10-n4-crossing-spacing.diff``)
     - n2 with the global router counting 35% of M7 as taken (it counts none of M7's power straps), 2 times and 3 times, 4 threads
     - 28,493 and 31,155 violations after 5 passes, then about 5,000 to 6,000 from the sixth; stopped after 20 minutes
   * - n5 (``patches/xtalk-10-n4-crossing-spacing.diff``, ``TOP_M7_ADJUSTMENT=0.5``)
     - n4 with the global router counting half of M7 as taken, twice the spacing, 4 threads
     - the router ended after 6 rounds with 156 violations (43 cut spacing on V6, the rest end-of-line and spacing, no longer shorts on M7), most over ``u_tile_4``, and named the cures: fewer wires over the tiles, wider channels, or thinner straps across them; the top's extraction then refused the 78 touching nets
   * - s1
     - the ECO times the scan inputs with their earliest arrival 20 ps before the budget (``flow/top/eco.tcl``), on release 1.5's routed top (``9_finish``), final stage only
     - top DEF ``f59c99f8``; ``scan_in[5]`` into ``u_tile_1`` +26.23 ps alone and +14.01 ps flat, ``scan_in[25]`` +22.54 ps flat (func, FF, bound); 275 of the top's nets over half the supply (``make crosstalk-pulses``). Its release run (``release-1.6-01``) then found ``scan_in[11]`` at -43.60 ps of setup flat at SS under the bound (+13.39 ps on release 1.5)
   * - s2
     - s1 with the scan inputs also timed 60 ps late in the functional mode, so that hold repair, which breaks no setup, shares a scan input's room between the two; final stage only
     - top DEF ``f2a0ff34``; flat under the bound in func, every scan input: hold at FF at least +6.96 ps (``scan_in[11]`` into ``u_tile_2``), setup at SS at least +29.74 ps (``checks/crosstalk_path.sh``); 276 of the top's nets over half the supply

Every change that puts more wire on M7 over the tiles, spacing or
repeaters, left the detailed router with hundreds of shorts on M7 there,
as twice the spacing on every long net did at x11 (``xtalk-02``); the
global router reads M7's resources with no reduction for its power straps,
which take about a third of M7 over the tiles. On s1's DEF, 628 vertical
M7 wires cross the middle of the tile row, and between x = 565 and 625 um
they run 30 to 41 to each 4.6 um repeat of the M7 straps, where 72 tracks
repeat and the straps' pair takes 2.1 um: that stretch is full at the
minimum spacing, and twice the spacing needs it half as wide again, which
the global routes did not give; counting half of M7 as taken spread them far enough to end the shorts (n5), but not to close. None of n1 to n5 reached a routed layout,
so none was read by the crosstalk check.

What was kept
-------------

s2: the flat hold misses from ``scan_in`` are mended at the ECO, where the
margin is missing, without taking the scan inputs' setup at SS, in func
and mbist. In shift, which the ECO repairs no hold in, ``scan_in[11]``
reads -7.22 ps flat on s2's layout, inside the held -12.7 ps, so row
``crosstalk:flat:*``, removed at ``49f5d69``, is back as it was held
(``release-1.6-02``). s1 alone
(``6556ccd``) was run as ``release-1.6-01`` and failed the flat setup. The coupled pulses of the table words are not
mended: on the kept layout they stay at about 275 nets against the 198
held, so ``make crosstalk`` fails row ``glitch:top:*`` until the table
words' crossing is cured. What that needs is room on M7 over the tiles or
another way down from the north band (the M7 straps over the tiles, the
router's view of them, or the table reader's place), each a floorplan
change beyond this regression.

The release run of s2's commit is ``release-1.6-02``.
