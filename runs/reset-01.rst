Core reset into the AXI slave
=============================

The core reset synchronizer cleared its second stage as ``rst_n`` fell, so
the core reset rose in the middle of a ``clk`` cycle. The AXI slave reads the
core reset as data on ``axi_clk``, in registers that it does not clear
(``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``state``, ``req``,
``interrupted``, ``s_axi_bvalid``, ``s_axi_rvalid``, ``settled`` and the
enable of the response clock gate). The paths to them differ in depth, so an
assertion close to an ``axi_clk`` edge could reach some of them before their
capture window and others after it. One split takes a write with AWREADY and
WREADY while ``state`` stays in IDLE, and the master then waits for a response
that never comes until ``axi_rst_n``. The sign-off crossing entry for
``rst_n`` named no target, so it covered these registers too, and the
constraints bounded the way as if ``rst_n`` changed at a ``clk`` edge.

Fix
---

Both edges of ``rst_n`` now pass the two stages of ``u_core_reset`` (an
``mdg_sync``) on ``clk``, so the core reset changes only at a ``clk`` edge and
every register that reads it, on ``clk`` or on ``axi_clk``, sees the same
value. The core is reset from the third ``clk`` edge after ``rst_n`` falls, two
edges later than before (doc/interface.rst, Resets and Core reset alone).
The test-mode bypass is its own net (``core_reset_bypass``, kept through
synthesis), so that case analysis holds it at 0 in ``func`` and ``mbist``.
Without that, synthesis merged the bypass into each register's reset gate
(an OA222 with ``rst_n`` on two inputs), and the crossing search still found
``rst_n`` at 1,823 registers on the first trial layout (commit ``4a1cdd7``,
not kept).

The crossing entry without a target is gone. The remaining ``rst_n`` entry
names only ``u_core_reset.first_stage``.

Checks
------

The crossing search with the narrowed entries, on release 1.4's top (DEF
``5f55f426``, the design before the fix), lists the slave's registers among
1,824 crossings with no entry::

   FAIL  crossings    6 of 8 items passed, 126 s
           fail unlisted/func: 1824 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_tile_gates.update_valid[7] (clk).

   u_axi_slave.interrupted u_axi_slave.req u_axi_slave.s_axi_arready
   u_axi_slave.s_axi_awready u_axi_slave.s_axi_bvalid u_axi_slave.s_axi_rvalid
   u_axi_slave.s_axi_wready u_axi_slave.settled u_axi_slave.state[0..2]
   u_axi_slave.u_response_gate.u_cell.ENA

On the trial layout of the fix (top DEF ``1093f147``, commit ``97bda1c``,
the tile of release 1.4) the search passes, and so does the planted fault
that sign-off now runs on every top run (``signoff/minotaur_dg.toml``,
``tests/faults/core_reset_unsynchronized.patch``): it restores the old
synchronizer, synthesizes the top and writes it as an unplaced DEF where
sign-off reads the final one (``make fault-netlist-def``), and the search then
fails ``unlisted/func`` with the same 1,824 crossings::

   PASS  crossings    8 of 8 items passed, 110 s
   PASS  faults       1 of 1 items passed, 76 s

The trial's flow report (ECO stage) read setup +49.7 ps and hold +14.6 ps
(release 1.4's top: +27.3 and +12.2 ps), and the bound on ``rst_n`` now
covers the synchronizer's first stage alone in ``func`` (634.7 ps to spare).

Sign-off's function checks on the fixed RTL (``--only
lock,design,bench,coverage,mutants``, commit ``e7d37b9``) passed, with one
surviving control mutant: ``u_spine.g_branch[0].u_branch.rst`` held at 0 as
the condition that clears ``spine_valid``. The core reset now reaches the
spine at the third edge and the tiles at the fifth, so a beat that the
mutant keeps in a branch enters its tile at the fourth edge and is cleared
there by the tile's reset at the fifth, before it can reach ``dq_*``. We
found no port at which the mutant differs, and no test kills it yet. The
early sign-off of the synthesized top (``--early``) passed too.

Not run here: the full sign-off, the project's own checks and the hand-off
on this layout. They come with the release that carries the fix.
