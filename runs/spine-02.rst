Spine run 02: the top without the noise cures
=============================================

Run 02 rebuilds the top of release 1.1 from its ``3_scan`` database with the
router's noise cures off, on the cause that `spine-01 <spine-01.rst>`_
found, and then settles the register clock tree and the margins. The tile is
that of release 1.1 (DEF ``fe6fd894``) and the RTL is unchanged. The layouts
are named by letter, and each adds to the one it names. The flow's figures
are its own timing on extracted wires, and its cell counts come from its cell
report, whose repair buffers include the port and hold buffers. The sign-off
figures come from ``signoff run --only slack,clocks,electrical`` on each
layout, with the clock pins' slew read at the typical corner, and the power
from ``make power-report``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Repair buffers, inverters
     - Register tree of ``clk``, leaves
     - Setup, hold (sign-off)
     - Clock pins, port registers (sign-off)
     - Top at full load, two tiles
   * - Release 1.1
     - 
     - 24,395, 15
     - 603, 483
     - +31.2, +11.5 ps
     - 26.5 ps, 17.1 ps
     - 21.49 mW, 31.1%
   * - A
     - Noise cures off from global placement on
     - 9,485, 2,439
     - 531, 453
     - +45.6, +9.6 ps
     - 26.6 ps, 19.5 ps
     - 17.14 mW, 30.0%
   * - B
     - A with the cures run on 47 glitch-sensitive nets at each repair stage
     - 10,055, 2,312
     - 570, 492
     - +25.8, +10.4 ps
     - 24.9 ps, 15.5 ps
     - 
   * - C
     - B with the sink slew limit at 65 ps
     - 9,873, 2,329
     - 619, 497
     - 
     - 
     - 
   * - D
     - B with the leaves aiming at 55 ps
     - 11,123, 2,115
     - 304, 239
     - +26.9, +3.7 ps
     - 54.1 ps, 29.2 ps
     - 
   * - E
     - B with the long spine nets kept to M4 and above
     - 9,339, 2,693
     - 545, 452
     - 
     - 
     - 
   * - F
     - D with BUFx2 port buffers of the regular threshold and 12 ps of hold margin
     - 10,785, 2,125
     - 313, 239
     - +55.9, +11.3 ps
     - 57.9 ps, 30.1 ps
     - 15.65 mW, 29.8%
   * - G
     - F with the sink slew limit at 55 ps and no aim
     - 10,481, 2,246
     - 402, 313
     - +8.2, +12.0 ps
     - 32.9 ps, 19.5 ps
     - 
   * - H
     - F with the leaves aiming at 45 ps
     - 10,356, 2,273
     - 472, 373
     - +47.9, +11.5 ps
     - 34.3 ps, 17.6 ps
     - 
   * - I
     - J with a round of power recovery in the ECO stage
     - 11,256, 2,273
     - 472, 373
     - flow -20.8 ps
     - 
     - 
   * - J
     - H with the cures also on the TAP's fan-in and the scan_en and test_mode trees (392 to 436 nets)
     - 11,170, 2,261
     - 472, 373
     - +22.3, +12.8 ps
     - 34.5 ps, 17.6 ps
     - 15.75 mW, 29.9%
   * - K
     - J with the input ports' hold buffers taken out and padded again in the ECO stage
     - 11,329, 2,261
     - 472, 373
     - +36.5, +11.0 ps
     - 34.5 ps, 17.6 ps
     - 15.76 mW, 29.9%

Noise cures (A, B, J)
---------------------

With the cures off, global placement left 868 buffers instead of 12,606, and
the repair on the global routes added seven instead of 7,319. The repair now
builds inverter pairs where it used buffers, so A has 2,439 repair
inverters, and the head's nets keep one repeater every 65 um. The top drew
17.14 mW at full load, 4.35 mW less, with the same tile. Two tiles came to
30.03% of full load, because full load fell with the top.

A's sign-off read hold at +9.6 ps on a scan path of the AXI slave
(``u_axi_slave.req_wdata[30]`` into ``u_axi_slave.response[1]/SI`` at FF),
0.4 ps under the flow's margin, so the ECO stage keeps 12 ps of hold in hand
from F on.

B runs the cures once a stage, after each limit repair, on the nets where a
glitch does harm, with every other signal net held. On the placed top that
was 47 nets, and the cures found one of them to mend:

.. code-block:: text

   [INFO RSZ-9970] Found 1 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
   [INFO RSZ-0038] Inserted 3 buffers in 1 nets.

The review of the changed plan (S18 in ``doc/design_review.rst``) showed
that the list left out the TAP's logic ahead of its registers, which tck
samples apart from clk, and the scan_en and test_mode trees, which case
analysis holds and no timing window bounds. J adds them, 392 to 436 nets a
stage.

The register clock tree (C, D, F, G, H)
---------------------------------------

Raising the sink slew limit alone (C) built a larger tree, because the
leaves then aimed at the libraries' own 37.5 ps. Setting the aim itself at
55 ps (D, F) halved the leaves, but the sign-off read the clock pins at 54.1
and 57.9 ps at the typical corner, against its limit of 60 ps, and D's hold at
+3.7 ps. G kept the aim at the sink limit's 44 ps, and its tree came out
deeper (855 ps of latency) with an input reset path in shift mode at
+8.2 ps. H aims at 45 ps: 373 leaves for 3,883 registers, the clock pins at
34.3 ps, and the port registers within 17.6 ps of their mean.

Other trials (E, I)
-------------------

E kept every spine net longer than 50 um on M4 and above. It saved 700
repair buffers, but global routing overflowed more (820 tracks after its
repair, against 279 in B) and the register tree came out 120 ps later. I added
a round of power recovery to the ECO stage. The round's own repair did not win
the slack back:

.. code-block:: text

   ECO eco_power: setup -20.8 ps, hold 6.3 ps after the round

Neither was kept.

Figures
-------

J is the flow of release 1.2's first ``make signoff``, and K, after that run
failed flat timing on the inputs that J had padded for hold, the flow of the
release (`release-1.2 <release-1.2.rst>`_). At full load J's top draws
15.75 mW (clock 3.39, registers 3.62, logic 8.48, leakage 0.26), two tiles
29.9% of full load and idle 3.5%. Its sign-off setup of +22.3 ps is an input
path (``pg_addr[6]`` into ``u_scrambler.input_address[6]``) behind four
delay cells that the tree stage put in for hold, and that the routed layout
no longer needed. K takes 277 such buffers off the input ports and pads them
again on the extracted wires, and its sign-off reads +36.5 ps of setup. The
release's own figures are in that record.

Not run
-------

The trials were not run through the whole sign-off. Power was taken on A, F
and J only. Noise was not analysed. J was built with three threads and again
with six in the working build, and both gave the same DEF (``a75ed5a8``).
