Top run 07: the top of release 1.1
==================================

Run 07 rebuilds the top for power and cells, on the causes that
`power-02 <power-02.rst>`_ found, with the tile of release 1.0 unchanged
(tile DEF ``fe6fd894``). The RTL change is the spine head of commit
``55550e5``: each tile's map and op slice behind its own clock gate, and the
address held once for each half of the tile row. Every layout below was built
from that RTL and placed with the spine logic in its branch's group
(``9ce9cb4``). The layouts are named by letter, and each line of the table
adds to the one it names. The flow's figures are its own timing on extracted
wires; a sign-off figure comes from ``signoff run --only slack,clocks,electrical``
on that layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup, flow (own paths)
     - Hold, flow
     - Repair buffers (report class)
     - Hold cells
     - Cells on ``dq_*`` wires
   * - Release 1.0
     - 
     - +0.0 ps
     - +11.0 ps
     - 33,322
     - 11,977
     - 16,111
   * - A, B
     - Root gates beside the clock root (stages 80 and 130 um)
     - -737, -207 ps at global route
     - -177, -219 ps
     - 
     - 
     - 
   * - C
     - Gates at the branch ends again; ``dq_*`` hold repaired to zero
     - +4.9 ps
     - +12.2 ps
     - 34,445
     - 14,956
     - 16,659
   * - E
     - C with the ``dq_*`` hold left to sign-off
     - +5.1 ps
     - -7.9 ps (``dq_*``)
     - 23,663
     - 3,987
     - 6,288
   * - F
     - E with stages 130 um apart and 20 ps of setup in hand
     - +21.1 ps
     - -0.8 ps (``dq_*``)
     - 24,395
     - 4,193
     - 7,183
   * - G
     - F with the ``dq_*`` setup left to sign-off too
     - own paths met, ``dq_*`` -142 ps
     - -3.4 ps (``dq_*``)
     - 26,800
     - 4,380
     - 8,205
   * - H
     - G without SLVT cells in the top
     - +9.0 ps
     - -2.2 ps (``dq_*``)
     - 24,034
     - 3,716
     - 7,688
   * - I
     - G with no buffering inside global placement
     - own paths met, ``dq_*`` -40 ps
     - -10.5 ps (``dq_*``)
     - 24,068
     - 5,033
     - 8,224
   * - K
     - G with the ``dq_*`` setup repaired where it misses by 70 ps
     - ``dq_*`` -84.5 ps
     - +7.6 ps
     - 32,708
     - 12,154
     - 14,683

Root gates (A, B)
-----------------

With each tile's clock gate and its enable register beside the clock root,
the branch of an idle tile would stop. The enable registers then take the
root's clock, 640 ps before the top's registers at SS, and two things broke
at the tree stage:

.. code-block:: text

   u_tile_gates.input_valid[0]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  546.74   80.79 -465.95 (VIOLATED)
   ...   u_tile_gates.gate_enable\[5\]$_SDFF_PP1_/D   -196 ps of setup after repair

Every scan chain step out of an early register needed 465 ps of hold padding,
and hold repair ran into its buffer limit (7,930 buffers on 3,867 endpoints).
Setup into the enable registers, from copies of the branch registers kept at
the root (a trial RTL change that was not committed), stayed 200 ps short.
The design review of the changed plan showed the same two faults by
arithmetic (S6, S7 in ``doc/design_review.rst``). The gates stay at the ends
of their branches.

The ``dq_*`` outputs (C, E, F, G)
---------------------------------

C repaired the ``dq_*`` hold to zero slack instead of 10 ps. It changed
little, because after the clock delays were set again on extracted wires the
flow read 1,811 outputs below zero and padded them with 9,766 cells:

.. code-block:: text

   [INFO RSZ-0046] Found 1811 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9766 hold buffers.

E left the ``dq_*`` hold to sign-off altogether. Sign-off then read it as
+56.1 ps at worst at FF (``timing/func/FF/sta.tsv`` of its run), where the
flow read -7.9 ps. Reading sign-off's session back with the same layout and
parasitics showed the cause: each session picks the register nearest the
mean clock arrival as the reference of the port budgets, and sign-off, with
one corner a session, picks one at each corner. Its reference at FF
(``u_regfile.g_staging[0].map1_word[18]``) sits about 60 ps earlier than the
one that the flow's session, with both corners, picks for both. The same
shift makes the flow read the ``dq_*`` setup about 95 ps worse.

F set the branch stages 130 um apart (six BUFx12f a branch instead of eight)
and gave setup repair 20 ps in hand, since sign-off had read E's worst setup
(+9.4 ps, ``u_spine.g_branch[6]`` into ``u_tile_6/spine_valid``) only 4 ps
better than the flow. Sign-off read F at +31.2 ps of setup and +11.5 ps of
hold.

G left the ``dq_*`` setup to sign-off as well. Its port buffers stayed
BUFx2 of the regular threshold (F had 3,425 of them in SLVT, sized for a
setup miss that sign-off does not see), but sign-off read three outputs below
zero at SS (-47.3 ps at worst): their wires kept chains of up to seven
buffers that global placement had put in. The flow now repairs the ``dq_*``
setup only where it reads a miss of more than 70 ps, which sign-off reads as
about 25 ps in hand.

G's port buffers stayed BUFx2 of the regular threshold, but its sign-off
showed why the flow still has to repair the outputs' setup: three outputs
kept chains of up to seven buffers that global placement had put on their
wires, and sign-off read them at -47.3 ps at SS. K repaired only the outputs
that the flow read more than 70 ps short, and that repair padded the
outputs' hold again (8,297 hold buffers), so the flow keeps F's way: the
``dq_*`` setup is repaired as every other path's and only their hold is left
to sign-off.

Other trials (H, I)
-------------------

H left SLVT out of the top to cut its leakage (0.9 mW idle in release 1.0,
most of it SLVT repair buffers). The repair then stopped 11 ps short of its
20 ps of setup, with the worst paths at +9 ps, so the SLVT cells stay. I gave
global placement no buffering of its own, which had added 74% to the cell area
while the cells still overlapped. Placement's repair buffers fell from 13,487
to 11,784, but the register tree came out 150 ps deeper at FF and 320 ps at SS (the mean clock
arrival at the top's registers 1,024 ps at SS), and I was not kept.

Figures of F
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``top-06``)
     - F
   * - Setup at SS, hold at FF (sign-off, ``--only slack,clocks,electrical``)
     - +19.5 ps, +11.2 ps
     - +31.2 ps, +11.5 ps
   * - ``dq_*`` hold at FF, setup at SS, worst (sign-off)
     - +91.9 ps, +101.2 ps
     - +58.2 ps, +131.7 ps
   * - Clock latency, port skew (sign-off)
     - 802 ps, 22.0 ps
     - 740 ps, 17.1 ps
   * - Mean clock arrival at the top's registers, SS and FF (flow)
     - 775 ps, 462 ps
     - 726 ps, 430 ps
   * - Flat timing, ``func`` at FF (``make flat-timing``)
     - hold +11.5 ps
     - hold +11.8 ps
   * - Top's own cells, full load (``make power-report``)
     - 22.87 mW
     - 21.49 mW
   * - Two tiles against full load
     - 33.6%
     - 31.1%
   * - Idle against full load
     - 4.0%
     - 4.4%

The power of F by kind, from ``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0, full load
     - F, full load
     - Release 1.0, two tiles
     - F, two tiles
   * - Repair buffers
     - 10.07 mW
     - 9.38 mW
     - 7.71 mW
     - 4.95 mW
   * - Port buffers
     - 3.98 mW
     - 4.08 mW
     - 1.09 mW
     - 1.09 mW
   * - Registers
     - 3.15 mW
     - 3.38 mW
     - 2.42 mW
     - 2.09 mW
   * - Clock tree, gates and branches
     - 3.36 mW
     - 3.70 mW
     - 2.98 mW
     - 3.14 mW
   * - Hold cells and buffers
     - 1.72 mW
     - 0.29 mW
     - 0.47 mW
     - 0.12 mW
   * - Other logic
     - 0.59 mW
     - 0.66 mW
     - 0.48 mW
     - 0.48 mW

The head's slices did what the plan expected of them: with two tiles enabled
the repair buffers draw 2.8 mW less. The hold cells are nearly gone. The
spine's repeaters are still the largest part (15,846 cells, 9.4 mW at full
load), and the clock tree grew: the register tree has 635 buffers against
562, and it draws 1.8 mW when idle against 1.5 mW.

