Crosstalk run 04: twice the spacing on the tile's critical nets (trial x13)
=========================================================================

The tile misses the crosstalk bound on setup at SS (-22.4 ps in release
1.3). Its ECO repairs to +1.1 ps under the bound before routing, and the
reroute of the repaired nets takes the gain back (-30.1, -37.3 and -15.9 ps
before each of three rounds in x10, runs/xtalk-02.rst). If the loss comes
from the coupling that the new wires pick up, twice the spacing on the nets
of the paths that the bound reads close to zero should keep the repair's
gain through the reroute.

Change
------

Trial worktree of ``e024dec``, release 1.3's tile build copied in
(``9_finish`` identical to release 1.3.1's, tile DEF ``7057510`` after its
ECO). In the tile ECO, after each round's repair under the bound and under
sign-off's reading: the bound read again, every signal net of the worst
path to each endpoint with under 20 ps of setup under the bound
(``find_timing_paths -slack_max 20 -endpoint_path_count 1``) given a
non-default rule of twice the minimum spacing, and its wire destroyed so
that the round's reroute lays it again. Two rounds (release: one). Run with
``make tile-eco PNR_THREADS=4``.

Result
------

.. code-block:: text

   ECO 1 bound: setup -30.1 ps, hold -13.7 ps before the repair
   ECO 1 bound: setup 1.1 ps, hold 3.0 ps after the repair
   ECO 1 signoff: setup 26.0 ps, hold 11.2 ps before the repair
   ECO 1 signoff: setup 44.0 ps, hold 12.2 ps after the repair
   ECO 1: 1085 nets of paths under 20 ps of bound setup spaced
   [INFO DRT-0199]   Number of violations = 0.
   ECO 2 bound: setup -59.8 ps, hold 2.9 ps before the repair
   ECO 2 bound: setup -5.0 ps, hold 8.7 ps after the repair
   ECO 2 signoff: setup 26.6 ps, hold 12.3 ps before the repair
   ECO 2 signoff: setup 41.3 ps, hold 14.4 ps after the repair
   ECO 2: 992 nets of paths under 20 ps of bound setup spaced
   [INFO DRT-0199]   Number of violations = 8499.

The first round routed clean with 1,085 spaced nets, and the bound read
-59.8 ps after it, twice the loss of the unspaced reroute (-37.3 ps in x10).
The worst path after it runs from ``g_group[2].u_group.alu_op[1]`` through
two AND2x2 of fanout 8 and 16 with 155 to 203 ps of slew at SS into
``g_register[1].value[11]``: spaced high-fanout nets in a core at 51% were
laid longer. With 2,077 spaced nets the second round's detailed routing
still had 8,499 violations after six passes and was stopped by hand.

Diagnosis
---------

Spacing the nets of the critical paths cost the tile more in wire length
than it saved in coupling, and the spaced nets crowded the router. The run
does not show where the unspaced reroute's loss in x10 comes from; it shows
that spacing is not the cure in this tile. The change was not kept;
``crosstalk:tile:*`` stays on the pending list.
