Crosstalk run 01: the bound on release 1.2's layouts
====================================================

Release 1.2's sign-off grounds every coupling capacitance once. This run
reads its layouts (tile DEF ``fe6fd894``, top DEF ``c9bc8eb0``) and the
parasitics of its own sign-off runs with ``make crosstalk`` before anything in
the layout was changed. The method is in doc/plan.rst (Crosstalk): setup at
SS with each coupling capacitance taken twice on the late arrivals and not
at all on the early ones, hold at FF the other way round, under on-chip
variation with the common clock credited, in every mode, on the tile alone,
the top alone and flat.

Two faults of the timer were found on the way and are worked around in the
check. Without ``-keep_capacitive_coupling`` OpenSTA 3.1.0 reads any
``-coupling_reduction_factor`` above 0 as 1: the tile's net ``net1574``
(0.064 fF to ground, 0.105 fF of coupling) read 0.169 fF of wire at factors
0.5, 1, 2 and 3, 0.064 fF at 0, and 0.273 fF at 2 with the option. And under
``-min`` or ``-max`` it leaves ``read_spef -path`` out: the flat session kept
172,568 drivers unannotated, against 2,442 in a plain reading. The flat
sessions therefore read one SPEF that holds the tile's parasitics in every
instance (``checks/spef_flatten.py``).

Figures
-------

Worst slack in ps at the judged corner (setup at SS, hold at FF), sign-off's
reading against the bound, and the bound's slew and capacitance limits at SS.
Input paths carry the common clock credit; the raw figure is beside it.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, sign-off's reading
     - Setup, bound (raw)
     - Hold, sign-off's reading
     - Hold, bound (raw)
     - Slew limits broken at SS, worst
   * - Tile, func
     - +45.59
     - -41.39 (-47.24)
     - +11.62
     - -2.54 (-17.70)
     - 0, +5.56 ps of slack
   * - Tile, shift
     - +6,572
     - +6,459
     - +11.62
     - -2.54 (-11.54)
     - 0
   * - Top, func and mbist
     - +37.79
     - -241.14
     - +10.97
     - -62.27 (-93.30)
     - 17, -60.40 ps
   * - Top, shift
     - +52.50
     - +5.60 (-57.30)
     - +10.97
     - -62.27 (-90.88)
     - 17, -60.40 ps

The flat reading of release 1.2 was made after the flow was changed (Flat,
below). No capacitance limit broke under the bound. The bound moved the clock too:
the mean arrival at the top's registers at SS went from 768.6 ps (late) and
668.3 ps (early) as sign-off reads them to 858.2 ps and 582.8 ps, and at the
tile's from 277.9 and 231.4 ps to 295.9 and 214.7 ps.

Path classes at the top, func mode:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS, sign-off / bound / loss
     - Hold at FF, sign-off / bound / loss
   * - Spine head to branch
     - +129.67 / -241.14 / 370.81
     - +21.71 / -37.86 / 59.57
   * - Branch to tile
     - +99.17 / -67.29 / 166.46
     - +38.20 / -62.27 / 100.47
   * - Tile to branch
     - +189.61 / -30.61 / 220.22
     - +78.32 / -49.70 / 128.02
   * - Table words into the head
     - +421.33 / +289.78 / 131.55
     - +27.36 / -34.36 / 61.72
   * - ``pg_*`` inputs (raw)
     - +37.79 / -152.29 / 190.08
     - +47.48 / -63.59 / 111.07
   * - Into the SRAMs
     - +72.49 / -103.54 / 176.03
     - +11.85 / -56.35 / 68.20
   * - From the SRAMs
     - +219.47 / +80.68 / 138.79
     - +192.37 / +143.83 / 48.54
   * - ``dq_*`` outputs
     - +130.82 / +184.35 / -53.53
     - +56.90 / +79.37 / -22.47

The ``dq_*`` outputs read better under the bound because their budgets count
from the reference register, whose clock the bound moves the same way as
the launching tile's.

The top's worst path is the register bus from the head to branch 0
(``head_cfg_wdata[17]`` to ``cfg_wdata[17]``). Under the bound its launch
clock arrives at 874.3 ps and its capture clock at 566.8 ps after the edge,
with 191.0 ps of common path credited; its data take 936.6 ps through six
INVx4 and one BUFx3 repeaters whose nets carry 27 to 42 fF under the bound,
with slews of 125 to 207 ps. The tile's worst is ``stage7_output_select[2]``
into ``dq_data[5]`` of pin 3 in group 2: the bound moved its launch clock
25.3 ps later and its capture clock 18.5 ps earlier (19.3 ps more credit),
and its data 132.1 ps later through three repair buffers whose nets couple
43% to 69% of their capacitance.

Clock nets
----------

The tile's clock nets above the leaves (215) coupled a mean 31.8% and at
worst 83.3% of their wire capacitance, its leaves (224) 30.6% and 53.7%. The
estimated peak of a coupled pulse was 42.5% of the supply at worst, on
``clknet_0__03209_`` (5.92 fF coupled against 8.02 fF to ground and pins),
with the holding resistance taken as the table slope without the ln 2 of
the release's check.

Flat
----

The flat reading of release 1.2's layouts was made later, with the check of
the release run (``make crosstalk``'s sessions at ``74fec13``, with the flat
SPEF of ``checks/spef_flatten.py``), in func and mbist; the shift sessions
had not ended when this record was written. At SS the bound read setup at
-241.14 ps (sign-off's reading +15.97 ps) and broke the same 17 slew limits
as the top alone, the worst by 60.4 ps; at FF it read hold at -89.61 ps
(+10.97 ps).

What it asked for
-----------------

* Clock nets: most of the clock's move under the bound comes from nets that
  couple a third or more of their capacitance. They need a non-default rule
  (S17).
* The spine's long nets: the register bus and the head's slices lose 370 ps,
  mostly on the data side, with slews well past what sign-off reads.
* Seventeen slew limits broke at the top under the bound (S19), the worst by
  60.4 ps.
* The tile loses 89 ps on its longest internal paths, so the tile is changed
  too, and has to keep 40 ps and 10 ps under sign-off's reading.

The fixes and their trials are in ``xtalk-02``.
