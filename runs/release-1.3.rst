Release 1.3
===========

Release 1.3 is commit ``0d33c58``, whose ``runs/signoff.csv`` holds the
figures that the recorded runs of ``make signoff`` at ``a245af4`` wrote. The
layouts are tile DEF ``7057510`` and top DEF ``d54b2d0``: trial x9 of
`xtalk-02 <xtalk-02.rst>`_ with the long nets spaced on M1 to M6 only (x11).

make signoff
------------

The first start, from a clean checkout of ``d79b828`` at 18:07, was stopped
by hand during the tile's sign-off: the same layouts, built beside it in the
working build, showed the top's detailed routing stopping at 556 violations,
549 of them shorts on M7, where the long nets had twice the spacing too.
Commit ``a245af4`` keeps that rule to M1 to M6, which routed clean in the
working build.

``make signoff`` then ran whole from a new clean checkout of ``a245af4``, with
10 sign-off jobs a level and 8 threads for the gate-level power model
(``make signoff TILE_SIGNOFF_JOBS=10 TOP_SIGNOFF_JOBS=10
GATE_POWER_THREADS=8``), from 18:28 to 22:25, 3 hours 56 minutes beside the trial runs and checks of the working build:

.. code-block:: text

   PASS minotaur_tile: SIGNOFF PASS minotaur_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS minotaur_dg: SIGNOFF PASS minotaur_dg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS tile-check
   PASS top-check
   PASS scan-shift
   PASS flat-timing
   OPEN crosstalk
   PASS clock-skew
   PASS clock-slew
   PASS slvt-share
   PASS gating-share
   PASS power-report
   PASS power-breakdown
   PASS power-pairs
   PASS ir-report
   PASS bist-gates
   PASS bench-x
   PASS tile-regs
   PASS review-tests
   PASS review-bist
   PASS spine-wires
   20 passed, 1 open on the pending list, 0 failed

The crosstalk check is open, not failed: every miss of the bound lies under
a row of ``signoff/pending`` (below), and the check failed nothing else.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup at SS, worst mode
     - +45.8 ps
     - +35.2 ps (shift)
   * - Hold at FF
     - +12.1 ps
     - +11.8 ps
   * - Port skew
     - 8.4 ps
     - 21.6 ps
   * - Clock latency, skew, clock-pin slew at TT
     - 254 ps, 13.8 ps, 23.2 ps
     - 889 ps, 43.9 ps, 32.8 ps
   * - Cells
     - 3,100.6 um2, 51.4% of the core
     - 3,583.7 um2
   * - Static IR drop at full load
     - 0.31%
     - 0.99% (6.21 mV)

The top's clock latency rose from 719 ps on release 1.2 to 889 ps. Its
cause was not traced in this release; the trunks' and branches' new rules
and the changed tile views came in together. It lengthens the clock paths
that the crosstalk bound moves.

Crosstalk
---------

``make crosstalk`` in the run read each level from its own sign-off's
parasitics (excerpt: `pictures/crosstalk-1.3.txt <pictures/crosstalk-1.3.txt>`_).
Worst slack in ps at the judged corner; release 1.2's from ``xtalk-01``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, bound: 1.2 / 1.3
     - Hold at FF, bound: 1.2 / 1.3
     - Slew limits broken at SS: 1.2 / 1.3
   * - Tile
     - -41.4 / -22.4
     - -2.5 / +4.4
     - 0 / 0
   * - Top alone
     - -241.1 / -86.3
     - -62.3 / -64.8
     - 17 / 0
   * - Flat
     - -241.1 / -93.7
     - -89.6 / -91.7
     - 17 / 0

No capacitance limit broke. Sign-off's own reading in the same sessions:
tile +45.9 ps and +12.1 ps, top +35.2 ps and +11.8 ps, flat +35.2 ps and
+11.8 ps. The eleven misses of the bound lie under the pending rows
``crosstalk:tile:*``, ``crosstalk:top:*`` and ``crosstalk:flat:*``:

.. code-block:: text

   OPEN tile func SS: setup under the bound -22.41 ps (-22.41 without the input credit, 19 endpoints)
   OPEN top func SS: setup under the bound -86.32 ps (-86.32 without the input credit, 74 endpoints)
   OPEN top func FF: hold under the bound -64.83 ps (-81.01 without the input credit, 1248 endpoints)
   OPEN flat func SS: setup under the bound -93.73 ps (-93.73 without the input credit, 664 endpoints)
   OPEN flat func FF: hold under the bound -91.70 ps (-91.70 without the input credit, 2194 endpoints)
   OPEN crosstalk bound: 11 misses on the pending list, nothing else failed

At the top the worst setup under the bound is an input (``scan_in[36]`` into
the AXI slave, no common clock credit), then a crossing from ``axi_clk`` to
``clk`` (``u_axi_slave.req`` into ``u_regfile.state[0]``, -74.4 ps) and the
spine head to branch 0 (-59.7 ps). The worst hold is from branch 3's
registers into ``u_tile_3`` (-64.8 ps). Every such path joins the register
tree and a tile branch, which share no clock path below the port; under the
bound the mean clock arrival at the top's registers moves from 928.1 ps
(late) and 811.8 ps (early) to 1,015.3 ps and 729.5 ps at SS.

The ``dq_*`` hold at FF (design review S21), in ps:

.. list-table::
   :header-rows: 1

   * - Reading
     - Against the early arrival
     - Against the late arrival
   * - Sign-off's
     - +63.4 (``dq_data[502]``)
     - -3.5 (reference 66.8 ps later)
   * - Bound
     - +75.2 (``dq_data[1015]``)
     - -83.6 (reference 158.7 ps later)

Clock nets, coupling share of their wire capacitance (mean, worst) and the
worst estimated peak of a coupled pulse against half the supply:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - Tile, above the leaves
     - 31.8%, 83.3%; 42.5%
     - 25.9%, 58.9%; 30.3%
   * - Tile, leaves
     - 30.6%, 53.7%; 38.1%
     - 29.9%, 47.8%; 37.4%
   * - Top, trunks and tile branches
     - 26.8%, 57.3%; 49.0%
     - 29.6%, 53.9%; 49.7%
   * - Top, rest of the trees above the leaves
     - 20.9%, 63.7%; 41.7%
     - 19.6%, 87.0%; 32.2%
   * - Top, leaves
     - 27.3%, 72.3%; 52.1%
     - 29.7%, 64.9%; 43.5%

Release 1.2's peaks were estimated with the table slope as the holding
resistance, release 1.3's with the slope over ln 2; both are limited by the
shared charge, which does not depend on it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.2
   * - Flat timing, setup and hold (across a tile edge)
     - +10.2 ps, +12.5 ps (+112.5 ps, +50.2 ps)
     - +2.4 ps, +11.8 ps (+109.1 ps, +32.8 ps)
   * - Port registers from their mean, SS and FF; ``axi_clk`` against ``clk``
     - 26.1 ps, 9.8 ps; +13.5 ps and -4.7 ps
     - 34.5 ps, 10.5 ps; +4.9 ps and -10.8 ps
   * - SLVT share of the chip, of the tiles
     - 3.23% (6,278 cells at the top), 0%
     - 0.95%, 0%
   * - Flip-flops behind clock gates
     - 98.69%
     - 98.69%
   * - Full load, idle, two tiles (0x03), random data
     - 111.5 mW; 4.3%; 30.2%; 0.89 times
     - 108.0 mW; 3.5%; 29.9%; 0.89 times
   * - Top's own cells at full load, with two tiles
     - 18.18 mW, 9.92 mW
     - 15.76 mW, 8.80 mW
   * - Every pair of tiles
     - 29.2% to 32.1%, worst 0x84 (35.8 mW)
     - 28.6% to 31.5%, worst 0x84
   * - IR at 1.25 times full load, VDD and VSS
     - 1.61% (tile 0.38% plus top 1.23%), 1.30%
     - 1.59%, 1.28%
   * - Head-to-branch coupling share, mean, 95th percentile, worst
     - 30.5%, 62.0%, 91.6%
     - 44.7%, 88.5% (mean, worst)

The top's power by kind at full load (``make power-breakdown``): port
buffers 5.22 mW (3.88 on release 1.2), repair buffers 3.25 mW (2.84), hold
cells 1.14 mW (0.49), clock tree 2.33 mW (2.24), registers 3.65 mW (3.67).
Its leakage rose from 0.26 to 0.70 mW, 0.53 mW of that in port and repair
buffers, many of which the ECO's bound round made super-low-threshold cells.
Scan shift, RUNBIST on the netlists, the bench with unknown starts, the
tile's registers and the review tests passed as on release 1.2.

Release and hand-off
--------------------

In the same checkout, from the same layouts, with their own output folders
so that the own checks' inputs stayed in place:

.. code-block:: text

   signoff run signoff/minotaur_tile.toml --release -j 4 --out build/signoff/release-tile
   SIGNOFF PASS minotaur_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/minotaur_dg.toml --release -j 6 --out build/signoff/release-top
   SIGNOFF PASS minotaur_dg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

A first start of the tile's ``--release`` run, beside the own checks, was
stopped by hand after its bench and coverage had passed, when the crosstalk
check's flat sessions and the run together left 11 GB of memory free; it
was started again once those sessions had ended.

``make handoff`` wrote the 33 hand-off files (sha256 in
`pictures/release-1.3-handoff.sha256 <pictures/release-1.3-handoff.sha256>`_):
the tile inside the top's GDS equals its own (156 cells compared), and every
mode's per-corner constraints read back with SS, TT and FF loaded matched
their own sessions. At FF the top's functional mode read setup +303.6 ps and
hold +13.7 ps, the ``dq_*`` outputs' hold +56.8 ps. ``make handoff-bad``
caught its bad input (FF hold with the shifted reference).

CI
--

``make test``, the command that ``.ci/run`` calls, ran on a clean clone of
``6884abf`` (the release commit with records, notes and one comment) with
an empty HOME and 4 sign-off jobs, in 34 minutes: "15 passed, 0 failed",
the flat SPEF's self-test among them. ``.ci/run`` itself, with its package
installs, was not run here.

What stays open
---------------

* The crosstalk bound, at every level (signoff/pending, rows
  ``crosstalk:tile:*``, ``crosstalk:top:*`` and ``crosstalk:flat:*``).
* Two tiles at 30.2% of full load against the release's 30%
  (``release:two_tiles``). Two attempts (x7, x8) were made; a third was not.
* Design review rows S21 and S24 to S30: the ``dq_*`` hold against the late
  reference arrival, hold under the bound, glitches on quiet data nets, the
  common clock credit, the input reference, the factor of two against slow
  edges, the coupling across the tile edge and the pulse estimate's
  assumptions.
