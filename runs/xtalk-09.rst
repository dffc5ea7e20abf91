xtalk-09: the reset bypass in the top's ECO
============================================

Trials of the top's ECO after the first release run of ``d3900ce``
(``release-1.5-01``) failed the crosstalk bound at the top alone: -9.27 ps
in func on the register file's read mux and -24.72 ps in shift from
``rst_n`` through the core reset's test bypass. Each trial took that run's
build and ran the final stage alone (``make top-final``, 6 threads), so
every trial starts from the same routed database (``9_finish``), tile DEF
``e55ad425``.

What was read first
-------------------

Shift mode on the routed database before the ECO, and on the release run's
final database (a timer session on the stage databases with the shift
constraints and the router's extraction):

.. code-block:: text

   9_finish  worst shift -82.6 ps  rst_n -> ... -> u_regfile.ack_rdata[6] (D), path delay group
   final     worst shift +50.5 ps

   rst_n (in)                      1.4
   input6096/Y  BUFx2_R           54.9
   _13382_/Y    NOR2x1_R         155.8   the bypass gate, 4 loads
   rebuffer1/Y  BUFx3_R          257.1
   _13383_/Y    AO21x2_L         319.2   joins the synchronizer's output here
   ...          reset tree       628.5
   _16572_ .. _16729_  register file logic
   ack_rdata[6]/D                955.9   required 873.3 (909 less setup)

The way through the bypass is about 220 ps longer than the synchronizer's
output that func times into the same tree and register file logic. Func
never times it, since ``test_mode`` at 0 holds the bypass.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ECO readings
     - Bound at the top alone (``make crosstalk XT_LEVELS=top``)
   * - t15fix
     - the recovery holds the 1,137 cells on the resets' ways at their threshold
     - shift -84.5 ps before its round, 16 nets, +41.3 ps after; func 32.0 ps
     - func +3.27 ps; shift -59.07 ps with the input credit (-90.56 without), 65 endpoints
   * - t27a
     - shift rounds under the bound, repairing by larger or faster cells and buffers alone; the functional bound read after each shift round
     - shift bound -238.5 ps before, +174.9 ps after (1,156 nets); func bound then -136.7 ps, a func round took it back (584 nets)
     - not run (superseded)
   * - t27b
     - as t27a, the shift round unrestricted
     - shift bound -238.5 ps, 1,394 nets; func bound then -124.3 ps; a second turn's 12-net shift round took func to -61.9 ps again
     - not run (superseded)
   * - t27c
     - func sessions with ``test_mode`` free; shift rounds as t27a
     - func bound before its round -63.2 ps, after the recovery +4.1 ps; shift bound +7.0 ps without the credit, so no shift round; func bound +4.1 ps and +2.1 ps of hold; sign-off's reading func +31.2 / +14.9 ps, shift +81.1 ps
     - see below

Holding the reset ways out of the recovery (t15fix) changed little: the
shift miss was there before the ECO, and the shift round still took what
it needed from the functional paths. Reading the bound in the shift rounds
(t27a, t27b) showed how far that goes: every shift round, restricted or
not, left the functional bound 60 to 140 ps short, and the functional round
after it mended that again. Two modes repaired in turn on shared cells do
not settle.

``test_mode`` selects nothing but the two reset bypasses (``rst`` in
``rtl/top/minotaur_dg.sv`` and ``mdg_reset_sync``), and has no input delay,
so no path starts there. With it free in the functional sessions (t27c),
each round times the functional paths and the bypass bounds together, the
bound's round and the recovery included. The bypass is mended with the
functional paths in view and nothing needs a shift round. t27c and the
same change with unrestricted shift rounds gave the same final DEF
(``1f80fd1c``), since no shift round ran.

Result
------

The change is in ``flow/top/eco.tcl`` (``read_eco_constraints``; commit
``843c31d``), and doc/plan.rst (Spine wires) says so. On t27c, with the
top's sign-off parasitics (``signoff run --only parasitics``) and
``make crosstalk XT_LEVELS=top XT_JOBS=2`` (552 s), the bound at the top
alone is met in every mode:

.. code-block:: text

   level mode   corner     setup     bound       raw      hold     bound       raw   slews    caps slew slack  cap slack
   top   func   SS         47.21      4.26      4.26     31.90     12.70     12.70       0       0      18.74      14.82
   top   func   FF        272.66    268.24    268.24     13.98      2.40      2.40       0       0      82.74      14.64
   top   shift  SS        103.80      8.52      8.52     31.90     20.67     20.67       0       0      18.74      14.82
   top   shift  FF        456.59    391.19    391.19     13.98      1.78      1.78       0       0      82.74      14.64
   top_shift_slow  setup 8.52 rst_n u_regfile.cfg_open[0]$_SDFFE_PP0P_/D
   top_func_slow   setup 4.26 u_spine.g_side[0].address[1]$_DFF_P_/QN u_spine.g_branch[0].u_branch.spine_addr[1]$_DFF_P_/D
   OPEN crosstalk: 277 items on the pending list, nothing else failed

The 277 items are the top's data nets with a coupled pulse estimated at
half the supply or more (worst 81%), under row ``glitch:top:*``; release
1.4's top had 198. The tile and flat were not read on the trial.
