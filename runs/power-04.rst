Power run 04: leakage recovery at the top (trial x12)
=====================================================

Release 1.3 (layouts: tile DEF ``7057510``, top DEF ``d54b2d0``) missed two
of its power targets: the top's own cells drew 18.18 mW at full load against
18.0 mW, and two tiles (0x03) 30.2% of full load against 30%
(runs/release-1.3.rst). Both rose from release 1.2 (15.76 mW, 29.9%) with
the top ECO's crosstalk-bound round, which repaired setup and slews under
the bound's reading of sign-off's extraction and put in super-low-threshold
port and repair buffers: 6,278 SLVT cells at the top against 1,776 on
release 1.2, and the top's leakage at 0.70 mW against 0.26 mW.

Two earlier attempts at two tiles left 30.1% (x7: the bound round without
SLVT cells; x8: trunks and branches at single width; runs/xtalk-02.rst),
both on the router's extraction, which the ECO no longer uses.

Diagnosis
---------

The bound round sizes each path for its worst coupled reading, and the
rounds after it (eco_3 under sign-off's reading) leave most of those paths
with setup to spare: in release 1.3's ECO log the bound's worst func setup
after the rounds is -94.3 ps on a few paths (``scan_out[36]`` and the AXI
inputs), while the top's sign-off setup is +35.2 ps. A cell that sits only
on paths with slack to spare under the bound needs no super-low threshold.

Fix
---

``flow/top/recover.tcl``, run by the ECO stage after its rounds
(``TOP_RECOVER_MARGIN``, 4 ps): with the bound read on the wires as sign-off
extracts them, every data-path cell below the regular threshold, most
slack first, goes one threshold up (SLVT to LVT, LVT to RVT; two passes), and
goes back when the setup slack through its outputs falls under the margin.
Clock-network cells, cells on no timed path and dont_touch cells are left
alone. The threshold flavours of a cell share its footprint and pins, so no
wire changes, and the stage fails if a cell changes size. The bound reads
each path no faster than sign-off does, so sign-off keeps at least the same
margin; a slower data cell only adds hold.

The first try used the router's own power recovery (``repair_timing
-recover_power 100 -skip_size_down``): it also repaired hold and put in five
hold buffers with detailed wires removed, so the stage stopped on its own
check ("leakage recovery added cell hold20215"). The own loop replaced it.

Run
---

Trial worktree of ``31155de`` with the change (``x12``), the release 1.3
build copied in, ``make top-eco PNR_THREADS=6``: the ECO stage alone ran
again (327 s). Its rounds repeated release 1.3's figures exactly, then:

.. code-block:: text

   ECO eco_3: setup 58.8 ps, hold -3.1 ps after the round
   ECO recover: bound setup -94.3 ps, hold -108.7 ps, cells by threshold R 30553 L 1285 SL 6278 before
   recovery step 1: 4077 cells changed so far, 541 kept
   recovery step 2: 6226 cells changed so far, 2063 kept
   ECO recover: bound setup -94.3 ps, hold -103.6 ps, 6226 changes of threshold, cells by threshold R 33649 L 1319 SL 3148 after
   ECO recover: setup 55.2 ps, hold 2.0 ps after recovery

(The ECO's hold figure includes the ``dq_*`` outputs, which the flow does
not pad; sign-off reads them below.) A margin of 20 ps instead of 4, tried
on release 1.3's final database in a session of its own, changed 4,468
thresholds and left the leakage of the top's combinational cells at
0.676 mW against 0.575 mW with 4 ps (OpenSTA's report_power at SS with its
default activity, fill and decap cells included), with the same worst
sign-off setup; 4 ps went into the flow.

Sign-off timing of the trial's top, ``signoff run signoff/minotaur_dg.toml
-j 6 --only slack,electrical``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 231 s
   PASS  slack        63 of 63 items passed, 231 s
   figures: period_ns=0.909 setup_slack_ns=0.035407 hold_slack_ns=0.013346

Power was estimated with release 1.3's activity files (the bench's
gate-level model runs without delays, so a change of threshold changes no
toggle), the trial's netlists and parasitics, and the power session and
report of ``make power-report`` run by hand (``checks/gate_power.tcl``,
``checks/gate_power.py report``):

.. code-block:: text

   run          level          clock registers     comb.   leakage     total  of full
   workload     top            3.529     3.581     9.814     0.382    17.306    15.6%
   workload     chip          14.456    28.265    67.050     0.896   110.667   100.0%
   idle         chip           2.579     0.427     0.000     1.360     4.366     3.9%
   two_tiles    top            3.042     2.038     3.594     0.619     9.293     8.4%
   two_tiles    chip           5.782     8.099    17.896     1.298    33.075    29.9%

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Trial x12
   * - SLVT cells at the top (before fill)
     - 6,278
     - 3,148
   * - Top's own cells at full load
     - 18.178 mW (leakage 0.695)
     - 17.306 mW (leakage 0.382)
   * - Two tiles (0x03)
     - 33.704 mW, 30.2%
     - 33.075 mW, 29.9%
   * - Idle
     - 4.3%
     - 3.9%
   * - Top sign-off setup / hold
     - +35.2 / +11.8 ps
     - +35.4 / +13.3 ps
   * - Bound, func setup / hold at the top in the ECO
     - -94.3 / -108.7 ps
     - -94.3 / -103.6 ps

Changes after the trial
-----------------------

A review of the plan's paragraph on the recovery (doc/design_review.rst,
S32 to S38) found that it weakened drivers of glitch-sensitive nets and
judged a register by its outputs only. The flow now holds every cell with a
pin on a glitch-sensitive net (5 of the 13 drivers below RVT on those nets
had changed in x12) and takes the worst slack over every non-clock pin, so
that a register's setup time counts at its data pins. Sessions on release
1.3's final database with ``TOP_RECOVER_MARGIN`` 4 (the recovery alone, no
ECO rounds before it):

.. code-block:: text

   x12's recovery           after: bound setup -97.5 hold -113.3 R 423425 L 7386 SL 31364 changed 5753 in 26 s
   glitch nets' cells held  after: bound setup -97.5 hold -113.3 R 423420 L 7390 SL 31365 changed 5747 in 30 s
   and every pin's slack    after: bound setup -97.5 hold -113.3 R 423422 L 7386 SL 31367 changed 5747 in 31 s
                            signoff reading: setup 55.7 hold 4.4

(Counts include fill and decap cells.) The trial's figures are estimates
made outside ``make signoff``; the release run of the final flow gives the
figures that count (runs/release-1.3.1.rst).
