BIST run 01: RUNBIST on the final netlists
==========================================

We ran the memory BIST through the TAP on the netlists of the final layouts,
the top with its eight tiles and three SRAMs, with ``make bist-gates`` at
commit ``ca5b35a``. The bench loads RUNBIST, polls the status through
Capture-DR and Shift-DR until done reads 1 on ``tdo``, and checks that the
status is kept after BYPASS. The block is held in the mbist mode (``test_mode``
and ``scan_en`` low, no traffic) with ``clk`` at 0.909 ns and ``tck`` at
40 ns. Each case ran on the RTL, on the netlists in zero delay with two sets
of flip-flop models, and on the netlists with SDF at SS (maximum delays) and
at FF (minimum delays). ``tests/bist_gates/README.rst`` describes the bench.

The layouts were the final DEFs standing in ``build/`` at 19:35, copied and
hashed before the netlists were written:

.. code-block:: text

   layout fe6fd8946f26f27a9eae833598fe2908a3f281d7bf621ca91d8bffdf30554b30 build/tile/final.def
   layout 2d65782955e9214f16ec1fb4e03aba7ac899b8ffe71da6729d59ed9c4822c113 build/top/final.def
   layout 72cae63e5c4241fe3e014b33c3df02fba7f1ed24938458f03ff226c1edc3b8f5 build/top/tile_final/minotaur_tile.lef
   layout bb3b1b1e7f97c15718448a36cea2c01ca6ef52fa3c9e5ee50be93ddebff1a0c9 build/tile/9_finish.spef
   layout 2fa3f95cedbf6faedf22279b7401fe3a50d5b1820a2e5be84091948f4cae6953 build/top/final.spef

Without filler, decap and tap cells the netlists hold 51,147 instances in the
top and 20,317 in each tile, and the SDF covered all 213,659 cells. The top's
final DEF changed twice while the target was being built, and those two
earlier layouts passed the zero-delay runs as well. Whether the layout above
is one that the sign-off command has passed was not checked here.

All runs used the four-state simulator named in ``tools/README.rst``. It
took 1.3 to 2.0 s a run in zero delay and 5.2 to 7.2 s with SDF, so Verilator
was not needed. The two SDF files for this layout were written in the call
of the same target just before, in 277 s (two timer sessions side by side),
and that whole call took 6 minutes. The recorded call found them up to date
and took 68 s for its 20 runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Status on ``tdo`` (RTL, zero delay, SS, FF)
     - Expected
     - ``clk`` cycles, request to done (RTL and zero delay / SS and FF)
   * - Clean SRAMs
     - ``0001`` in all five runs
     - ``0001``
     - 2,567 / 2,566
   * - Map 0 bit 100 of row 17 stuck at 0
     - ``0011`` in all five runs
     - ``0011``
     - 2,567 / 2,566
   * - Map 1 bit 127 of row 200 stuck at 1
     - ``0101`` in all five runs
     - ``0101``
     - 2,567 / 2,566
   * - Op table bit 63 of row 255 stuck at 0
     - ``1001`` in all five runs
     - ``1001``
     - 2,567 / 2,566

In every run done was read in the fourth poll, 68 ``tck`` cycles after the
request, and the status read again after BYPASS equalled the first. A run
covers 5,647 ``clk`` and 129 ``tck`` cycles. The zero-delay netlist runs
finished on exactly the RTL's cycle with either set of flip-flop models. With
SDF, done came one cycle earlier, because the delays move the ``tck`` edge
among the ``clk`` edges at the request's synchronizer. The SDF runs saw no
timing-check violation at either corner:

.. code-block:: text

   PASS clean_ss           status 0001  done at clk 2566   tdo at tck 68    5.9 s  213659 of 213659 cells annotated,
        checks looser than their limit 169087, infeasible 28382; 0 timing-check violations, 0 of them allowed
   PASS clean_ff           status 0001  done at clk 2566   tdo at tck 68    6.5 s  213659 of 213659 cells annotated,
        checks looser than their limit 80352, infeasible 28368; 0 timing-check violations, 0 of them allowed
   20 passed, 0 failed, 67 s

``make bist-gates-selftest`` caught all four of its bad inputs. A stuck map-0
bit with a clean status expected failed with ``status on tdo 0011, expected
0001``, a done cycle asked one early failed, the SS netlist with ``clk`` at
0.45 ns failed with 4,539 timing-check violations and no done, and a missing
top DEF stopped the target before any run.

What was not done or not shown:

* The SDF has no on-chip variation derate and no clock uncertainty, and the
  simulator ran about 169,000 of the SS check offsets looser than their own
  negative limits. The runs show that RUNBIST works at speed with the
  extracted delays, while the margins rest on the sign-off timing of the
  mbist mode.
* Only one phase of ``tck`` against ``clk`` was run. On an earlier layout the
  request's first synchronizer stage saw two setup violations at SS, which
  are allowed there, so other phases can move done by a cycle.
* The tiles were reset and then idle. BIST does not use them, and their data
  path was not exercised in these runs.
* ``rst_n`` was released half a ``clk`` cycle before an edge only, and
  ``trst_n`` during a run was not tried on the netlists.

On the signed-off layouts
-------------------------

``make bist-gates`` ran again among the own checks on the layouts of top run
06 (tile DEF ``fe6fd894``, top DEF ``ed77e22f``): all 20 runs passed with the
same status words, done 2,566 ``clk`` cycles after the request with SDF and
read on TDO at ``tck`` cycle 68, and no timing-check violation at SS or FF.
