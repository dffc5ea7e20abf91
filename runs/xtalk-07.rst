Crosstalk run 07: spacing the data nets with coupled pulses over the margin
==========================================================================

Run 06 found 169 data nets of the tile and 562 of the top at or over half
the supply in the pulse estimate, nearly all limited by the charge share
Cc / (Cc + Cg + pins). A stronger driver does not lower that share, so we
cure the nets in the layout: less coupling through wider spacing, and
shorter wires for the glitch-sensitive nets.

Trial
-----

A cure in both ECO stages ran after their timing rounds. It listed the data
nets of the check's classes, wrote a DEF, extracted it as sign-off does and
estimated each net's pulse with the check's own code (``checks/crosstalk.py``).
The cure's two scripts were not kept in the flow (see Decision below); only
the synchronizer placement is.
Every net at or over 45% gets a non-default rule and is routed again
(driver disconnected and connected inside an incremental global route, wire
destroyed, detailed route), and the estimate is repeated:

.. list-table::
   :header-rows: 1

   * - Rule
     - Spacing
     - Given to
   * - ``pulse_spaced``
     - twice the minimum (one free track)
     - a net without a rule whose share, with Cc x 0.49 and Cg x 1.51, falls under 45%
   * - ``pulse_wide_spaced``
     - four times on M1 to M6 (two free tracks), twice on M7
     - every other net over the margin, among them the top's ``long_spaced`` nets

The factors 0.49 and 1.51 are the medians of the tile's 256 nets spaced in
the first attempt below (four times gave 0.22 and 2.08). At the top the
drivers of glitch-sensitive nets over the margin are moved to the middle of
their loads before the reroute. The top runs one pass, then its usual ECO
round if setup or the own hold misses. The tile runs two passes, because the
router moves the neighbours of each spaced net and some of them go over.

The core reset synchronizer is fixed in the top's placement stage: the first
stage, its tie cells and the inverter to the second stage's D are put on the
second stage before repair and legalized beside it (also for
``axi_rst_n``).

Run
---

Worktree ``h-pulse`` on ``6ec698e`` with release 1.3.1's ``synth``, ``tile``
and ``top`` build folders copied in. The tile's final stage was rerun with
``make tile-eco PNR_THREADS=4``. The top's ECO stage was run with its make
command line and release 1.3.1's tile views from ``9_finish.odb``, since
``make top-eco`` would have rebuilt the whole top on the new tile's views.
The final DEFs were extracted with ``flow/common/extract.tcl`` into
``build/signoff/*/parasitics`` (SS.spef, copied to FF.spef), and the check
was run with ``make crosstalk-pulses XT_JOBS=2`` with the top's tile drivers
read from release 1.3.1's SS view. Tile DEF ``54fb766f``, top DEF
``149d8ff3``.

.. code-block:: text

   pulses eco_pulses_before: 5506 data nets, 169 at or over 50%, 320 at or over 45% (register_enable 15 register_data 154), worst 71.5% on _16340_
   pulses eco_pulses_1: rules pulse_spaced 319 pulse_wide_spaced 1, 0 drivers moved to their loads
   pulses eco_pulses_pass1: 5506 data nets, 12 at or over 50%, 95 at or over 45% (register_enable 3 register_data 9), worst 53.8% on _03933_
   pulses eco_pulses_2: rules pulse_spaced 94 pulse_wide_spaced 1, 0 drivers moved to their loads
   pulses eco_pulses_pass2: 5506 data nets, 4 at or over 50%, 51 at or over 45% (register_data 4), worst 51.1% on _01089_
   ECO: setup 10.6 ps, hold 12.5 ps after the round, sign-off's reading

   pulses eco_pulses_before: 8236 data nets, 561 at or over 50%, 788 at or over 45% (register_data 371 register_enable 15 tile_inputs 175), worst 82.1% on _06996_
   pulses eco_pulses_1: rules pulse_spaced 654 pulse_wide_spaced 134, 1 drivers moved to their loads
   pulses eco_pulses_pass1: 8236 data nets, 74 at or over 50%, 183 at or over 45% (set_reset 1 register_enable 1 tile_inputs 2 register_data 70), worst 80.4% on _06801_
   ECO recover: setup 45.0 ps, hold -7.3 ps after recovery

Result
------

Nets at or over half the supply in ``make crosstalk-pulses``, release 1.3.1
from run 06, after from the DEFs above:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Release 1.3.1
     - After
     - Worst after
   * - tile
     - ``register_data``
     - 154 (71.6%)
     - 4
     - 51.1% ``_01089_``, SDFHx1 QN
   * - tile
     - ``register_enable``
     - 15 (63.5%)
     - 0
     - 47.2% ``_03384_``
   * - top
     - ``register_data``
     - 372 (82.1%)
     - 72
     - 80.4% ``_06801_``, INVx2
   * - top
     - ``register_enable``
     - 15 (65.5%)
     - 1
     - 57.0% ``net2730``
   * - top
     - ``set_reset``
     - 0 (43.0%)
     - 1
     - 60.6% ``net13843``
   * - top
     - ``sram_inputs``
     - 0 (33.3%)
     - 0
     - 33.7%
   * - top
     - ``tile_inputs``
     - 175 (76.7%)
     - 2
     - 52.8% ``_05192_``, INVx1

Counted once, the tile goes from 169 nets to 4 and the top from 562 to 76.
The check still fails on both levels. Clock nets stay under the threshold
(top trunks and branches 47.9%, leaves 46.7%; tile 39.4% and 41.9%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release
     - Tile, after
     - Top, release
     - Top, after
   * - Nets with a pulse rule
     - 0
     - 414
     - 0
     - 788
   * - Wire length (um)
     - 157,298
     - 164,291 (+4.4%)
     - 583,120
     - 595,040 (+2.0%)
   * - Routing violations
     - 0
     - 0
     - 0
     - 0
   * - Setup, ECO's report (ps)
     - 40.0
     - 10.6
     - 58.5
     - 44.8
   * - Hold, ECO's report (ps)
     - 12.5
     - 12.5
     - 1.7
     - -5.6

The top's worst hold is on the ``dq_*`` outputs (``dq_data[2032]``, TNS
-857.5 ps), whose hold the flow leaves to sign-off. The ECO's own-hold test
after the cure passed, so no repair round ran. The tile's setup under
sign-off's reading fell from 40.0 to 10.6 ps, under the release's 40 ps
margin. The spaced nets are longer and hold more ground capacitance, and the
tile's worst path now starts at an SDFHx1 QN of a pin data register.

The tile's crosstalk bound (``make crosstalk XT_LEVELS=tile XT_JOBS=2`` on
the same SPEF) got much worse. The bound reads setup at SS -115.5 ps
(release 1.3.1: -22.4 ps) and breaks six slew limits (worst -5.82 ps at
``_19133_/A2``), and hold at FF falls to +0.16 ps (+4.4 ps). Its worst path,
``u_registers.request_address[6]`` to ``u_registers.cfg_rdata[1]``, loses
146 ps between the readings. Under sign-off's reading of this extraction the
tile has 30.5 ps of setup and 12.1 ps of hold, against 10.6 ps in the ECO's
report, which reads the router's own extraction.

.. code-block:: text

   level mode   corner     setup     bound       raw      hold     bound       raw   slews    caps slew slack  cap slack
   tile  func   SS         30.51   -115.50   -115.50     34.41     18.47     18.47       6       0      -5.82       6.10
   tile  func   FF        184.08    178.69    178.69     12.10      0.16     -2.19       0       0     115.13       5.26

The two glitch-sensitive nets of run 06:

* ``net14297``, the core synchronizer's second-stage D, fell from 67.7% to
  0.7%. In the ECO run its buffer was moved to the register, so the long
  wire moved to the buffer's input, which no class covers. The placement
  step was run alone on release 1.3.1's ``5_stitch.odb``: it put the two
  stages 0.3 um apart in adjacent rows (57.2 um in the release's placement)
  and the ``axi_rst_n`` stages 1.4 um apart. The stages after placement were
  not rerun on it.
* ``net10718``, a ``scan_en`` leaf, fell from 56.7% to 32.9% on spacing
  alone. Its driver was not moved, so it was not among the glitch-sensitive
  nets that the ECO listed. Why was not examined.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Outcome
   * - Tile 1
     - one pass, four times the spacing where Cc exceeded 1.5 times the allowed coupling (256 twice, 64 four times)
     - 20 nets over (57.6%), setup 14.3 ps, 163,834 um, clean
   * - Tile 2
     - two passes, rule by predicted share, then setup and hold repair under sign-off's reading
     - 3 over; the repair (50 buffers, 602 cells resized, 224 hold buffers) left the router 280 violations, stage failed
   * - Tile 3
     - as 2, hold repaired on a miss only (hold was 12.1 ps)
     - 3 over (54.2%); 220 violations, stage failed
   * - Top 1
     - two passes, four times on M7 too
     - first pass 60 over, clean at 599,099 um; the second (157 nets) left 7,235 violations (mostly M7), extraction refused 1,658 faults, stage failed
   * - Top 2
     - one pass, twice on M7
     - 74 over, clean (the result above)

The tile's kept flow is attempt 3 without the repair, run once more to write
the final layout. Its two passes match attempt 3's line for line.

What remains and why
--------------------

The 76 nets at the top and the 4 in the tile are over for two reasons. 48 of
the top's 74 (in the ECO's count) had no rule: they were under 45% before
and went over when the router moved them to make room for spaced nets, as
``_07047_`` (15.1% to 71.0%) and ``net13843``, the core synchronizer's
second-stage RESETN (43.0% to 60.6%). A second pass would take them, but at
the top it did not route. The other 26 had a rule and stayed over. The worst
(``_06801_``, ``_06782_``) are table words into the spine's slices that
still couple 5.6 to 5.9 fF to one neighbour, so they need more than spacing,
such as a shield track or a move off their layer. In the tile all four are
pass-two victims on SDFHx1 QN nets or a short OR2x2 net, at 50.4 to 51.1%.

Not checked
-----------

* Sign-off was not run on either layout, nor the crosstalk bound at the
  top or flat. The tile's bound was run and fails far worse than before,
  so the cure as it stands trades the tile's setup under the bound for its
  pulses.
* The top was not rebuilt on the new tile's views or from the new
  placement, so the synchronizer step's effect on routing and on the pulse
  of the synchronizer nets is shown by placement alone.
* The top ECO ran with ``pulse_cure.tcl`` as committed plus an unused repair
  step, removed before the commit, and with ``pulse_passes 1``.
* ``net13843`` is a reset pin now over the threshold. It is a new failure
  made by the cure.
* The rule factors come from the tile alone.

Decision
--------

The spacing cure is not part of the flow. On the tile it traded the
crosstalk bound's setup (-22.4 to -115.5 ps) and sign-off's margin (40.0 to
10.6 ps in the ECO's report) for its pulses, and at the top a second pass did
not route. The data nets' pulses stay open in release 1.4's work, with the
figures of run 06, as the first attempt at them. The reset synchronizer's
placement step is kept (``flow/top/place.tcl``).
