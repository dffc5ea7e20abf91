Crosstalk run 06: coupled pulses on the data nets of release 1.3.1
==================================================================

Until now the pulse estimate of ``make crosstalk`` covered the clock nets
only, and design review S25 (a glitch on a quiet data net) stayed open
without analysis. This run applies the same estimate and threshold to the
data nets that end at a register's data, enable or reset pin, an SRAM input
or a tile input, on the tile alone and on the top alone (plan, Crosstalk,
paragraph Data nets). Nothing was rebuilt and the flow was not changed.

Run
---

Worktree at ``2fff1da`` with release 1.3.1's layouts copied into its build
folder: the netlists written from the final DEFs (top DEF sha256
``456e6e82``, tile DEF ``7057510``), the sign-off SPEFs of both levels and
the tile's SS timing view. ``make crosstalk-pulses XT_JOBS=2`` runs one func
session at SS per level, as sign-off reads the parasitics, with two threads
each. It took 62 to 72 s of wall time over four runs and at most 0.7 GB.
Of that, the Python part (copying and reading the SS SPEFs of 70 MB and
43 MB, and the libraries' tables) takes 27 s when it reads the sessions'
logs alone. No flat session was run. The report is
``build/owncheck/crosstalk-pulses/crosstalk_pulses.rpt`` of the worktree.

The pins counted are these:

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
   * - ``register_data``
     - flip-flop D and SI (SI is what the flip-flop takes in shift mode)
   * - ``register_enable``
     - flip-flop SE (it picks D or SI at every edge), clock gate ENA and SE
   * - ``set_reset``
     - flip-flop SETN and RESETN
   * - ``sram_inputs``
     - every SRAM input but ``clk``
   * - ``tile_inputs``
     - every tile input at the top but ``clk``

Clock nets are left to the clock estimate, whose figures are unchanged
(tile 30.3% and 37.4%, top 49.7%, 32.2% and 43.5%, as in release 1.3.1's
report).

Result
------

Peak as a share of the supply, worst net of each class, and the count of
nets at or over half the supply:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Nets
     - Worst
     - Net, driver
     - Cc, Cg, pins (fF)
     - Over
   * - tile
     - ``register_data``
     - 5,252
     - 71.6%
     - ``_16340_``, AND2x2
     - 4.76, 1.46, 0.43
     - 154
   * - tile
     - ``register_enable``
     - 254
     - 63.5%
     - ``net1206``, BUFx2
     - 3.71, 1.50, 0.63
     - 15
   * - tile
     - ``set_reset``
     - 0
     - n/a
     - n/a
     - n/a
     - 0
   * - top
     - ``register_data``
     - 6,617
     - 82.1%
     - ``_06996_``, INVx2
     - 11.67, 2.17, 0.38
     - 372
   * - top
     - ``register_enable``
     - 351
     - 65.5%
     - ``_06291_``, AO21x1
     - 2.75, 1.10, 0.35
     - 15
   * - top
     - ``set_reset``
     - 10
     - 43.0%
     - ``net13843``, BUFx12f
     - 2.98, 3.34, 0.60
     - 0
   * - top
     - ``sram_inputs``
     - 274
     - 33.3%
     - ``_06055_``, AO21x2
     - 4.64, 4.07, 5.22
     - 0
   * - top
     - ``tile_inputs``
     - 992
     - 76.7%
     - ``_05658_``, INVx1
     - 5.94, 1.28, 0.53
     - 175

A net can sit in two classes. Counted once, 169 of the tile's 5,506 data
nets and 562 of the top's 8,236 are at or over half the supply, so the check
fails. The report's own lines:

.. code-block:: text

   Data nets of the top at or over half the supply, worst first, with the largest neighbour. Of 562 nets,
   18 reach half the supply from their largest neighbour alone, and 339 with no driver resistance

     peak  share   ramp  Cc fF  Cg fF   pins   ohms   wire  net, driver, classes, neighbour Cc fF
    82.1%  82.1%   697%  11.67   2.17   0.38   5968   1362  _06996_  INVx2_ASAP7_75t_R/Y  register_data  _07032_ 4.63
    82.0%  82.0%   654%  11.91   2.23   0.38   5494    888  _06884_  INVx2_ASAP7_75t_R/Y  register_data  _06883_ 5.90
    76.7%  76.7%   581%   5.94   1.28   0.53   9789    590  _05658_  INVx1_ASAP7_75t_R/Y  tile_inputs  _05550_ 1.67
   FAIL 706 more data nets at or over the switching threshold

On the tile, none of the 169 nets reaches half the supply from its largest
neighbour alone, and 94 would stay over with no driver resistance at all.

Cause
-----

All but five of the nets over the threshold (three in the tile, two at the
top) are limited by the charge share. Their drivers hold with 1.2 to
9.2 kOhm at SS, and the ramp bound reaches up to 8 times the supply, so the
peak is Cc / (Cc + Cg + pins), and a net fails wherever its coupling
exceeds its ground and pin capacitance. That is the normal case for a
minimum-pitch wire in this kit, so length matters less than one might
expect. The median net over the threshold is 50 um long at the top and
38 um in the tile.

At the top, 501 of the 562 nets over the threshold end in the spine or at a
tile, among them 175 tile inputs from the branch registers, 167 table words
into the head's slices and 117 head-to-branch nets. The worst are the table
words into ``u_spine.g_slice[k]``. An INVx2 drives about 50 um of M7 or M5
with a bit of the same bus on each side, at 4 to 6 fF each (``_06996_``:
42.8 um of M5, 4.63 fF to ``_07032_`` and 3.54 fF to ``_07082_``;
``_06884_``: 51.8 um of M7, 5.90 and 5.68 fF). Their dominant layers are M4
(168 nets), M7 (137), M2 (90), M5 (65), M6 (54) and M3 (48). In the tile,
127 of the 169 nets end at the pin data registers (``g_register[k].value``),
most on about 38 um of M6, and 106 are driven straight from a register's QN
by an SDFHx1. The tile's worst net, ``_16340_``, runs 24.8 um of M6 into
``dq_data[0]`` of group 2, pin 5, and couples 2.43 fF to ``net1263``, the
input buffer of ``spine_addr[26]``.

The estimate takes all of a net's neighbours as one aggressor that switches
the same way within 10 ps, and it ignores timing windows. On a spine bus
every bit is launched by the same edge of ``clk``, so the neighbours can
switch together. Their edges reach the victim no later than their own
arrivals, which come at least their setup slack before the capturing edge,
and whether the pulse has died out by then is what a windowed reading would
have to decide. Two nets over the threshold belong to logic that the plan
counts as glitch-sensitive (Spine wires), the reset synchronizers and the
``scan_en`` tree:

* ``net14297`` (67.7%) is the D input of the core reset synchronizer's
  second stage, driven by a BUFx6f (``load_slew14674``) over 47.2 um of M3.
  It couples 2.00 fF to ``_06881_``, the table word into
  ``u_spine.g_slice[2].map[31]``, and 1.93 fF to ``net3917``, the input of
  ``u_spine.head_cfg_valid[2]`` (Cc 5.04 fF, Cg 1.91 fF, pins 0.49 fF). The wire
  alone (1,771 ohms) puts the ramp bound at 89%, so no driver mends it.
* ``net10718`` (56.7%) is a ``scan_en`` leaf to the SE pins of three
  ``cfg_wdata`` registers of branch 4, driven by an INVx2 over 39.4 um of
  M2 (Cc 6.42 fF, Cg 2.60 fF, pins 2.30 fF). Its wire alone gives 123%.

The other glitch-sensitive pins stay under the threshold: set and reset
pins 43.0%, the TAP registers' inputs 17.8%, the tile's SE nets 44.9%.

Proposed fix
------------

A stronger driver mends few of these nets. A net passes on the ramp bound
only if its driver and wire together hold with less than 5 ps / Cc (about 1
kOhm for 5 fF of coupling), and the wire alone exceeds that on 94 of the
tile's 169 nets and 339 of the top's 562. The tile's worst net, ``_16340_``,
would need a driver of under 0.56 kOhm, stronger than a BUFx12f (0.80 kOhm).
The fix must lower the share of coupling. The worst table words span about
50 um (``_06996_`` 52 um from its inverter to its register), under the 60 um
from which the spine's nets get twice the minimum spacing today, and several
run on M7, where that rule does not apply. Lowering the span limit would
space them on M5, and on M7 the router could not finish with the rule (x11),
so a shield track every few bits or a move to M5 or M6 with the rule is the
likelier cure there. The timing-window reading of S25 would clear most of
the spine's nets without a change, since their aggressors are launched by
the edge before the capturing one. For ``net14297``, the two stages of the
core reset synchronizer should be placed side by side, so that the net is a
few um long instead of 47 um with a repeater. For ``net10718``, the SE leaf
should be driven by a buffer next to its three registers, or routed on M3 or
M4 with twice the spacing.

In the flow this would be a step in the top's ECO after the bound round:
read the pulse estimate for every data net, give each net at or over about
45% a non-default rule of twice the spacing (``create_ndr`` and
``assign_ndr``) and destroy its wire so that the reroute lays it again,
then estimate once more. For the synchronizers, a placement step that
keeps each synchronizer's stages together before detailed placement.

Unchecked and weak points
-------------------------

* No timing windows, one lumped aggressor and an assumed 10 ps edge, as for
  the clock nets. Pulse width and the receiving pin's noise immunity are
  not used, and nothing tells which of the 731 nets would upset a
  register.
* The wire's resistance is the sum of all of its resistors, which
  overstates it on branched nets. That only raises the ramp bound, which
  sets the peak of five of the 731 nets over the threshold.
* Nets that cross a tile's edge are estimated on each side, never joined,
  since no flat session was run. At the tile level a data port is driven by
  the constraints' BUFx4, not by the top's real driver (often an INVx1).
* The SRAM models' delay does not grow with load, so SRAM outputs and tie
  cells are taken at the charge share alone.
* Only the SS extraction was read. Nets that end only at combinational
  logic or at output ports are outside the estimate.
* The self-test shows the data part failing on a hand-written SPEF and
  leaving the net open under a glitch row. No case exercises a data net
  without parasitics or an unconnected register pin, though the check fails
  on both.
* The full ``make crosstalk`` was not rerun on release 1.3.1. With this
  change it fails there on the 731 nets, where it was open before, because
  the ``crosstalk:`` rows of the pending list do not cover glitch items, so
  ``make signoff`` would count its own check ``crosstalk`` as failed. No
  glitch rows were added, since accepting the nets is a decision for the
  release.
* The layers, lengths and load groups above were read from the DEFs and
  SPEFs by a separate script, not by the check.
