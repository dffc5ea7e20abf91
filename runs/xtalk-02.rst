Crosstalk run 02: fixes at their causes, trials x1 to x6
========================================================

Release 1.2's layouts miss the crosstalk bound by up to 241 ps of setup at
the top and 47 ps at the tile (``xtalk-01``). This run tries fixes one cause
at a time. Each trial is a worktree of the project with its own build
folder, started from release 1.2's databases, with the tile and the top
rebuilt from the first stage that the change touches, at six threads (the
tile of x1 and x2 at four; the tile came out the same, DEF ``8de8059b``, at
six). Trials x1 to x6 read the flow's own extraction (``final.spef`` of each
level, written by the router's extractor); x9 found that it differs from
sign-off's. Each was read by ``make crosstalk``; the release's figures come from
sign-off's extraction (``release-1.3``).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tile: sign-off's reading, bound (SS setup, FF hold)
     - Top: sign-off's reading (SS setup, FF hold)
     - Top: bound, SS setup and FF hold, worst raw
     - Kept
   * - release 1.2
     - (sign-off's extraction, ``xtalk-01``)
     - +45.6 / +11.6 ps; -47.2 / -17.7 ps
     - +37.8 / +11.0 ps
     - -241.1 / -93.3 ps
     - 
   * - x1
     - Tile: every clock net above the leaves with twice the minimum spacing (215 nets)
     - +37.2 / +8.8 ps; +2.3 / +1.2 ps
     - not run
     - not run
     - yes, with x2
   * - x2
     - x1, and the tile's ECO repairs under the bound (setup 4 ps, hold 3 ps in hand) and then under sign-off's reading (44 ps and 12 ps). Top: clock nets above the leaves with twice the spacing (270 nets), the 63 nets of its trunks and tile branches twice the width too, and an ECO round that repairs setup and hold under the bound
     - +41.9 / +13.8 ps; +6.3 / +12.7 ps
     - shift mode -92.6 ps at SS (``axi_rst_n`` to ``u_axi_slave.response[0]``)
     - -82.1 / -28.0 ps
     - tile yes; top no
   * - x3
     - x2 without hold repair under the bound; the round reads the newest parasitics (x2's read those from before the first ECO round)
     - as x2
     - +65.6 / +12.1 ps
     - -81.0 / -46.8 ps
     - yes
   * - x4
     - x3, and the leaf clock nets with twice the spacing too (608 nets)
     - as x2
     - +58.7 / +12.4 ps
     - -53.7 / -58.4 ps
     - no
   * - x5
     - x3, and twice the spacing on every signal net whose pins span more than 60 um (2,517 nets)
     - as x2
     - +62.6 / +12.2 ps
     - -19.1 / -37.4 ps, both on ``pg_*`` inputs
     - yes: release 1.3
   * - x6
     - x5, and hold repaired under the bound on the top's own paths (inputs excluded)
     - as x2
     - -1.7 ps at SS in func, -766.4 ps in shift
     - -122.9 / -30.8 ps
     - no

The top's figures in the sign-off reading columns are those of the same
``make crosstalk`` sessions, not of sign-off: the timer there reads the top's
inputs from its reference register as sign-off does. The bound's figures of
x1 to x5 were read before the check credited the common clock path on
input paths; x6's with it.

Later trials
------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Kept
   * - x7
     - x5, and the top's bound round kept off super-low cells
     - Two tiles 30.1% of full load, as x5 (``make power-report``: 32.83 of 109.10 mW)
     - no
   * - x8
     - x7, and the trunks and tile branches at single width
     - Two tiles 30.1% (32.85 of 109.19 mW)
     - no
   * - x9
     - x5, and both ECOs reading the wires as sign-off extracts them (OpenROAD from a DEF) instead of the router's extraction
     - Tile: sign-off's reading +45.9 / +12.1 ps, bound -22.4 / +4.4 ps (DEF ``7057510`` on sign-off's extraction)
     - yes: release 1.3
   * - x10
     - x9 with three rounds of tile ECO, each extracted again
     - Bound before each round's repair -30.1, -37.3 and -15.9 ps; sign-off's reading before the third 0.4 ps
     - no
   * - x11
     - x9, long nets spaced on M1 to M6 only
     - The top's detailed routing had stopped at 556 violations (549 shorts on M7) after 13 passes with the rule on M7 too; on M1 to M6 it routed clean
     - yes: release 1.3

x9 came from a finding of the release's own check: on the tile of x2, which
the router's extraction read at +6.3 ps under the bound, sign-off's
extraction read -29.7 ps. The router extracts coupling differently. OpenROAD
run on a DEF of the design, with the platform's rules and cut resistances
and one process corner, wrote SPEF files equal to sign-off's, line for line
past the header, for both levels (12 s for the tile, 38 s for the top). Both
ECOs now read those.

With x9 the top's ECO read -138.6 ps of setup and -129.1 ps of hold under the
bound before its bound round; after that round and a last round under
sign-off's reading the flow read +58.8 ps of setup. Its figures under the
bound and sign-off's are those of the release run (``release-1.3``).

What each trial showed
----------------------

x1, the tile's clock nets. With twice the spacing on the 215 clock nets above
the leaves, the tile's worst setup under the bound went from -47.2 to +2.3 ps
and its worst hold from -17.7 to +1.2 ps. On release 1.2's worst path
(``stage7_output_select[2]`` to ``dq_data[5]`` of pin 3 of group 2) the bound
had moved the launch clock 25.3 ps later and the capture clock 18.5 ps
earlier, and the data 132 ps later through three long repair buffers whose
nets couple 43% of their capacitance. The routing that the rule forced took
much of that coupling off the data nets too. Sign-off's reading of setup fell
from +45.6 to +37.2 ps, under the 40 ps that a changed tile must keep.

x2, the tile's ECO. The tile's ECO round now reads the extracted wires twice:
first under the bound, repairing to 4 ps of setup and 3 ps of hold, then as
sign-off reads them, repairing to 44 ps and 12 ps, and routes once. The
tile then read +41.9 ps and +13.8 ps as sign-off does and +6.3 ps and
+12.7 ps under the bound. The top's ECO round under the bound repaired hold
too, and its delay cells lengthened a path that only the shift mode times:
``axi_rst_n`` through the reset mux to ``u_axi_slave.response[0]``, whose
bound of one period the round's func-mode session does not see, read -92.6 ps
at SS. That round also read the parasitics of the stage before the first
ECO round, a fault in the trial's script.

x3, setup only. Without hold repair under the bound the shift path kept its
slack (+138.9 ps in shift at SS). The worst setup under the bound was the
register bus from the spine head to branch 7 (``head_cfg_wdata[20]`` to
``cfg_wdata[20]``, -76.5 ps): that net runs the length of the die to every
branch.

x4, the leaf clock nets. Spacing the leaves as well took the worst setup
under the bound to -53.7 ps but left the worst hold 11.6 ps worse, and cost
338 more spaced nets in the crowded centre.

x5, the long nets. Twice the spacing on the 2,517 signal nets whose pins
span more than 60 um took the bound's worst setup before the ECO's bound
round from -171.1 ps (x3) to -76.3 ps, and after it to -19.1 ps. Every class
of register paths then met the bound at the top: head to branch +56.9 ps,
branch to tile +31.0 ps, tile to branch +67.3 ps at SS. What was left were
the ``pg_*`` inputs (-19.1 ps of setup and -37.4 ps of hold, raw), and the
hold of the register bus into tile 3 (-15.0 ps). Global routing ended with an
overflow of 6 tracks on 3 edges (release 1.2: 12 on 12), and the router's
checks after detailed routing and after each ECO round found no violation.

x6, hold on the top's own paths. Repairing hold under the bound on every
path that a register launches put delay cells on paths that setup needs in
other modes: sign-off's reading fell to -1.7 ps at SS in func and -766.4 ps
in shift. Hold under the bound is therefore not repaired by the flow.

Input paths and the reference register
--------------------------------------

The ``pg_*`` figures of x5 are raw: the timer credits no common clock path
between a reference pin and a register, and under the bound that makes an
input path take the late view of the whole trunk on one side and its early
view on the other. The check now adds the credit (doc/plan.rst, Crosstalk).
Where the capturing pin is a tile's, the register tree and the tile branch
share only the clock port's net, so the credit is 0 and the bound's figure
stands: x6 read ``scan_in[25]`` into ``u_tile_6/scan_in[1]`` at -30.8 ps of
hold at FF with no credit.

Flat SPEF
---------

The flat sessions first read the tile's parasitics with ``read_spef -path``
under ``-min`` and ``-max``: the timer left 172,568 drivers unannotated and
every tile net without wire (``u_tile_3/net1574``: 0 fF, against 0.169 fF in a
plain reading), and openroad's timer did the same. ``checks/spef_flatten.py``
writes the tile's parasitics into every instance instead. Its first version
left the 5,400 nets that cross a tile edge with two networks, and the timer
counted them as partly annotated; joined at the tile pin, none is. On
release 1.2's layouts at SS in func, the joined file read as sign-off reads
(plain) gives the classes within 3.5 ps of the ``-path`` reading: ``pg_*``
inputs +15.97 against +13.91 ps, branch to tile +119.16 against +122.03 ps
(hold +57.99 against +55.00 ps), tile to branch +198.29 against +194.78 ps,
``dq_*`` outputs +162.16 against +160.45 ps, tile internals +47.62 ps in both.
