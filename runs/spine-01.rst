Spine run 01: where the top's repeaters come from
=================================================

Release 1.1's top carries 15,846 repair buffers, 43.6% of its own power at
full load (9.38 mW, and 4.95 mW with two tiles). Its record left open why the
repair put a repeater every 23 to 35 um along the spine. This run reads the
release 1.1 layouts (tile DEF ``fe6fd894``, top DEF ``12e9c285``) and its
sign-off parasitics, and repeats the top's global placement from the same
``3_scan`` database with one setting changed at a time. Nothing in the flow
was changed for it.

Repeaters by net
----------------

``make spine-wires`` sorts the nets of the routed top into the spine's
classes, counting each piece between two repeaters as a net, and names the
flow step that placed each repeater from its instance name. ``make
power-breakdown`` gives the power of the same cells.

.. list-table::
   :header-rows: 1

   * - Class
     - Routed length
     - Repeaters
     - Placed by timing repair (``rebuffer``)
     - Placed by limit repair (``load_slew``, ``max_length``)
     - Length a repeater
   * - Head to branch
     - 155.2 mm
     - 5,380
     - 2,163
     - 2,711
     - 28.8 um
   * - Branch to tile
     - 63.7 mm
     - 2,922
     - 1,180
     - 576
     - 21.8 um
   * - Tile to branch (``cfg_rdata``, ``cfg_ack``)
     - 17.3 mm
     - 1,374
     - 305
     - 345
     - 12.6 um
   * - Branch to head
     - 65.1 mm
     - 1,713
     - 802
     - 901
     - 38.0 um
   * - ``dq_*`` outputs (port buffers aside)
     - 113.8 mm
     - 3,091
     - 2,778
     - 10
     - 36.8 um

The repair buffers in the spine band draw 7.23 mW at full load and those in
the north band 2.15 mW. The 2,788 repair buffers on the ``dq_*`` wires draw
1.75 mW, although each wire runs only 26 um from the tile's pin to the port.

The router's noise cures
------------------------

Without the sign-off aim, the router's repair still cures nets that a
neighbour could disturb where these run into a hardened block, over one, or
to an asynchronous set or reset pin. Every spine net ends at a tile or runs
beside the tile row, so the cures took nearly all of them. Global placement
repairs as it goes, and with the cures on it grew the top's cells by 74%:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 1014.753 um^2 (+68.44%)
   [INFO GPL-1013] Total timing-driven delta area: 1105.98 (+74.59%)

The same placement with only the noise cures off grew them by 16% and left
868 buffers instead of 12,606 (3,456 of them on the ``dq_*`` wires and 3,330
on the head's nets):

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 236.663 um^2 (+15.96%)
   [INFO GPL-1013] Total timing-driven delta area: 243.25 (+16.41%)

The limit repair on the global routes cured again. With the cures on, it
found 3,686 wires too long and 4,519 nets that needed sharper edges, and
added 7,319 buffers; with them off it found one and four, and added seven:

.. code-block:: text

   [INFO RSZ-0037] Found 3686 long wires.
   [INFO RSZ-9972] Found 4519 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 7319 buffers in 4922 nets.

A trial layout built from the same database with the cures off from global
placement on ended with 9,485 repair buffers and 2,439 repair inverters,
against 24,395 and 15 (the flow's cell report), and the head's nets kept one
repeater every 65 um. The sign-off read it at +45.6 ps of setup and +9.6 ps of
hold (``--only slack,clocks,electrical``). So the cures are the cause: they
placed nearly every repeater that the timing did not need. Neither the
sign-off nor the specification asks for a noise check, and none of these nets
was cured for a limit that the sign-off measures.

The wire model
--------------

The repair estimates wires at 32.3 ohm and 0.173 fF a micron. ``make
spine-wires`` reads the sign-off extraction of the routed spine at 27.6 ohm
and 0.191 fF a micron on the head's nets, and 25.1 to 32.3 ohm on the other
classes. The head's nets run 29% on M2, 45% on M4 and 20% on M6. The
estimate is about 15% slow on resistance and 10% light on capacitance, which
moves the repair's choices little.

``make spine-wires`` also works out how far one repeater can drive. At SS,
with the library's 320 ps transition limit and its capacitance limit, a BUFx2
of the regular threshold drives 214 to 240 um of the spine's wire and a BUFx4
243 to 325 um, from M2 to M6; the transition binds first everywhere. The
delay-optimal spacing for a chain of these buffers, with their own delay of
57 to 85 ps counted, is 117 to 214 um. The flow's 23 to 35 um comes from
neither, so the wire model is ruled out as the cause.

The register clock tree
-----------------------

The tree of ``clk`` has 603 buffers for 3,883 registers, 483 of them leaves
driving eight registers on average. Its size is set by the slew that the
leaves aim at:

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 36.0 ps at the registers (-max_sink_slew, less what routing adds) and drive 64 pin(s) at most (the most that a leaf drives).
   [INFO CTS-0901]  Latency 516.6 - 547.3 ps, skew 30.8 ps, largest slew at a register 38.7 ps, wire 13178 um

The sign-off reads the clock pins' slew at 26.5 ps at the typical corner,
against its limit of 60 ps. A trial with a sink limit of 65 ps instead of 45
changed nothing, because the leaves then aimed at the libraries' own 37.5 ps.
A trial that also set the aim to 55 ps built 239 leaves and 411 clock buffers
in all.

Other cells
-----------

* ``buffer_ports`` puts a BUFx3 of the super-low threshold on each of the
  4,092 ``dq_*`` outputs. They draw 4.08 mW at full load, 2.88 mW of it in
  the port loads that the specification gives, and leak 0.09 mW.
* ``scan_en`` gets a tree of 712 buffers over 10.7 mm. It holds still outside
  shift, so it costs only leakage.
* Hold cells are 4,193, as in release 1.1's record.

Not run
-------

Noise was not analysed. The coupling shares of the spine's nets that ``make
spine-wires`` reads from the sign-off extraction (mean 57% and worst 89% on
the head's nets) are reported, not judged. The trials' figures are the flow's
own except where the sign-off is named, and no trial's power was taken here.
