Power run 02: where the top of release 1.0 spends its cells and power
=====================================================================

This record reads the signed-off layouts of release 1.0 (top DEF
``ed77e22f``, tile DEF ``fe6fd894``) and finds the causes of the top's
44,919 placed cells for 10,920 synthesized ones and of its 22.9 mW at full
load. Nothing was changed for it. The power figures come from
``make power-breakdown`` (code commit ``2e8f2be``) on the activity that
``make power-report`` wrote for ``power-01``, the timing lines from the flow's
stage reports and the sign-off run of ``top-06``, and the tree-stage figures
from a probe that stops the clock tree stage of the same layout before its
repair.

Where the power goes
--------------------

The top's own standard cells by kind, in mW at SS, from
``build/power-work/breakdown.rpt`` (the excerpt is
``pictures/power-breakdown-1.0.txt``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Full load
     - Two tiles
     - Idle
   * - Repair buffers (``rebuffer``, ``split``, ``load_slew``, ``max_length``)
     - 17,036
     - 10.07
     - 7.71
     - 0.86
   * - Port buffers
     - 4,282
     - 3.98
     - 1.09
     - 0.07
   * - Registers
     - 3,970
     - 3.15
     - 2.42
     - 0.49
   * - Clock tree and clock gates
     - 682
     - 2.48
     - 2.17
     - 1.62
   * - Tile and register branches
     - 116
     - 0.88
     - 0.81
     - 0.79
   * - Hold cells and hold buffers
     - 11,977
     - 1.72
     - 0.47
     - 0.01
   * - Other logic
     - 6,856
     - 0.59
     - 0.48
     - 0.04
   * - Sum
     - 44,919
     - 22.87
     - 15.15
     - 3.88

Two thirds of it (15.5 mW) lies in the spine band, and the two eighths of the
die around the spine head draw 5.6 mW each, against 1.5 to 2.3 mW for the
others. The 16,111 cells on the ``dq_*`` wires below the tiles (8,062 delay
cells, 573 hold buffers, 3,389 repair buffers and 4,087 port buffers) draw
7.56 mW at full load. Leakage is 0.83 mW at full load and 1.08 mW idle, and
the 7,053 SLVT cells, nearly all of them repair buffers, give 0.71 and
0.92 mW of it.

Causes
------

Spine repeaters
~~~~~~~~~~~~~~~

The head at the south end of the centre channel drives 34 address bits to all
eight branch sets and each tile's 40 map and op bits to its own, up to 550 um
away, and the branch sets return 33 bits each. That is about 260 mm of
wire. The repair puts a BUFx2 to BUFx4 on every 23 um of it, because the
layout flow prices area low (``set_opt_config -area_per_period 20``) from the
tree stage on. The repair buffers grow at every stage (``*_area.rpt``):

.. code-block:: text

   stage                 repair buffers (port buffers included)
   6_place               13,945
   7_cts                 23,304
   8_grt                 27,335
   final                 33,322

The reset is the worst case. ``rst_n`` asserts asynchronously and reaches
1,830 synchronous-reset registers in ``func`` under a ``set_max_delay`` of one
period, and the flow's final report shows the path to the westmost branch
set as a string of twenty buffers of about 30 ps:

.. code-block:: text

     2    4.9   37.5   46.8  159.3 ^ _13269_/Y (OA222x2_ASAP7_75t_SL)
    13   12.6   29.6   28.7  195.7 v rebuffer11863/Y (BUFx4f_ASAP7_75t_SL)
    ...
     3    4.7   24.8   34.2  712.6 v load_slew52422/Y (BUFx2_ASAP7_75t_SL)
     1    0.8   18.6   32.3  774.2 v hold57047/Y (HB1xp67_ASAP7_75t_R)
                             774.2 v u_spine.g_branch[0].u_branch.return_valid$_SDFF_PP0_/D

Spine gating
~~~~~~~~~~~~

The head loads all 256 map bits and 64 op bits whenever a valid beat goes to
any enabled tile, and drives them and the address toward every branch set. In
the two-tile run the repair buffers still draw 7.71 mW of their 10.07 mW, and
the eighths of the six idle tiles still draw 0.2 to 1.0 mW each in the spine
band. Only the branch registers of the idle tiles are still.

Hold cells on ``dq_*``
~~~~~~~~~~~~~~~~~~~~~~

The tree stage repairs hold on estimated wires. Stopped before that repair,
the same layout gives:

.. code-block:: text

   dq hold before repair: n=4104 min=-14.8 median=8.3 max=77.2 below10=2564
   slow offset 16.8      (tile registers after the top's registers, ps)
   fast offset -11.3

With the hold margin of 10 ps, 2,564 outputs get two or three delay cells
there. The tiles sit 11 to 17 ps before the top's registers at FF and 5 to
17 ps after them at SS, because the tile branches and the tile's own tree
scale more with the corner than the register tree, which carries more wire.
The output's port buffer (BUFx3) adds only about 13 ps at FF. The padding is
never taken back: on the signed-off layout the sign-off reads the ``dq_*``
hold at FF as +91.9 ps at worst and +106.5 ps on average (``top-06``,
``timing/func/FF/sta.tsv``), where 10 ps would do. The ``pg_*`` inputs show
the same: ``pg_addr[33]`` carries four delay cells behind its HB2xp67 port
buffer (360 ps at SS), which set the top's worst setup slack of +19.5 ps.

Clock depth
~~~~~~~~~~~

The mean clock arrival at the top's registers is 775 ps at SS and 462 ps at
FF on a 909 ps period. Each tile branch is eight BUFx12f over 521 um, with a
detour of up to 442 um for the middle tiles, and the register trees of
``clk`` and ``axi_clk`` hang at the end of branches of the same build (460
and 390 um of detour), below which the register tree adds about 360 ps at
SS:

.. code-block:: text

   0.0584 ^ register_clock_root33096/Y (BUFx12f_ASAP7_75t_R)
   0.4068 ^ clk_registers_branch33079/Y (BUFx12f_ASAP7_75t_R)   eight stages, 348 ps
   0.4352 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
   0.8351 ^ u_spine.g_branch[5].u_branch.cfg_wdata[31]$_DFF_P_/CLK

The tile gates stand at the ends of their branches, so every branch toggles
while its tile is idle: the branches and the tree draw 2.26 mW of the idle
top's 3.88 mW.

Exceptions
~~~~~~~~~~

The sign-off counts 15 exceptions and 11,194 excepted endpoints over the three
modes (``timing/MODE/SS/audit.tsv`` of ``top-06``). The case analysis on
``test_mode``, ``scan_en`` and the BIST ownership covers no endpoint of its
own. The path exceptions, all in ``constraints/minotaur_dg.crossings.sdc``:

.. list-table::
   :header-rows: 1

   * - Exception
     - ``func``
     - ``shift``
     - ``mbist``
   * - RUNBIST request into ``clk`` (``set_max_delay``, ``set_false_path -hold``)
     - 1 and 1
     - 1 and 1
     - 1 and 1
   * - BIST status into ``tck``
     - 4 and 4
     - 4 and 4
     - 4 and 4
   * - ``rst_n`` and ``axi_rst_n`` assertion
     - 1,830 and 1,830
     - 1,861 and 1,861
     - 1,831 and 1,831
   * - ``trst_n`` assertion
     - 20 and 20
     - 20 and 20
     - 20 and 20
   * - Sum
     - 3,710
     - 3,772
     - 3,712

Not done here
-------------

The pictures of the layout were not redrawn for this record, and the flow's
own timing was not rerun on the signed-off layout. Why the sign-off reads the
``dq_*`` outputs some 80 ps better than the flow's final report at both
setup and hold was not found. The flow's numbers are the ones its repairs
act on.
