Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each looking for one kind of fault (ordinary
operation; limits, errors and mode changes; budgets). A second reading of the
plan later added S1 to S3, and the plan of release 1.1 (clock gates at the
clock root, per-tile spine head, hold at the ``dq_*`` outputs) was read the
same way, which added S6 to S16. The plan of release 1.2 (noise cures kept on
glitch-sensitive nets only, the register tree's leaf slew, the reading of the
``dq_*`` hold) added S17 to S23, and that of release 1.3 (the crosstalk bound,
the clock nets' routing rules and the spacing of long nets) S24 to S31, and
the paragraph of release 1.3.1 on the top's leakage recovery S32 to S38, and
the section of release 1.4 on the clock tree with taps (Clock distribution)
S39 to S50. Each
row gives the failing case, its severity, the
fix now in the plan and the specification, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile clock gates enabled only by valid traffic. At power-up with
       ``pg_valid`` low a tile gets no clock edge, its synchronous reset never
       acts and ``dq_valid`` stays unknown. A single beat stops in the tile
       input register until the next beat. A register access to an idle tile
       is lost.
     - high
     - Each root gate has an enable register that is set during core reset,
       while a beat is in stages 4 to 8 or one cycle after, and while a
       register-bus access to the tile is open. Gates open with ``scan_en``.
       Inner gates open during reset, and valid bits are never gated.
     - Four-state reset simulation (every ``dq_*`` known after reset);
       ``isolated`` (latency of single beats, register access to idle tiles)
   * - R2
     - The AXI clock was divided inside the block, with no clock or phase at
       the boundary. A master on the other core edge has
       909 - 900 - 27 = -18 ps. The divider stopped during core reset, so the
       slave could not reset.
     - high
     - ``axi_clk`` is an input port divided outside and declared as a clock
       generated from ``clk``. The slave's channel state is reset by
       ``axi_rst_n`` (see S1 for core reset).
     - Sign-off timing of the AXI ports in func and mbist; ``resets_core`` and
       ``resets_axi``
   * - R3
     - Single-port tables at full load. A table write either waits forever or
       steals a read and sends the previous index's map with ``dq_valid``
       high. After a core reset the tag still matched an old hold word.
     - high
     - The datapath reads first. A table access takes a free SRAM cycle or
       ends with SLVERR after 256 cycles. Tag-valid bits are cleared by reset,
       by the end of BIST and by a write to the held index.
     - ``tables`` (write during full load, write to the held index, first beat
       after reset with the old index)
   * - R4
     - Two tiles active at 35%. At 32% SLVT a tile leaks about 0.55 mW at SS
       100 C, so six idle tiles add 3 to 5% and the case lands at 37 to 39%.
     - high
     - SLVT under 10% of tile cells, spine bits of disabled tiles gated, a
       leakage budget of 0.15 mW per tile.
     - Idle, two-tile and full-load power at each placement and on the final
       layout; the SLVT share script
   * - R5
     - With eight UIs a cycle, "every pin toggling each UI" leaves the output
       registers steady, so full load is understated.
     - medium
     - Full load keeps the requirements' definition, with map words,
       background functions and data registers changing every cycle. A random
       data run is reported beside it.
     - ``workload`` and ``random_data`` power reports
   * - R6
     - TRST or Test-Logic-Reset during BIST left BIST owning the SRAMs for
       about 1,700 cycles. Holding the BIST select constant in func and mbist
       left its path to the SRAMs untimed.
     - medium
     - A synchronized RUNBIST request whose fall stops BIST within 4 cycles,
       returns the SRAMs and clears the tags. Func mode leaves the BIST
       ownership free.
     - ``bist`` (``trst_n`` in mid-BIST, second RUNBIST); RUNBIST on the final
       netlist; sign-off timing in func
   * - R7
     - At three data registers the 8-bit op field overflows, and unused
       register codes give unknown data.
     - medium
     - The op field indexes a 16-entry operation table per tile. Register
       codes at or above ``DATA_REGS`` select the last register.
     - The tile simulation at one and three data registers; mutants on the
       decoder
   * - R8
     - The SRAMs' supply pins are horizontal M4, and the plan's M5 straps
       across them met only M7, which also runs vertically.
     - high
     - Each SRAM gets a macro grid of M5 straps joined through M6 to M7, and the
       top's own rows carry M5 and M6 straps.
     - Sign-off grid, macros and IR at the top; IR map of the north band
   * - R9
     - The cell ceiling was read as 1.5 times the estimate.
     - none
     - No change. The limit ``cells`` is twice the estimate, and the sign-off
       size check allows 1.5 times that.
     - Sign-off size check at the first synthesis
   * - S1
     - Core reset alone drops an AXI transfer that was already taken. The
       master, which was not reset, waits forever for BVALID, or sees a valid
       response withdrawn before its handshake.
     - high
     - Only ``axi_rst_n`` clears the AXI channel state. During core reset the
       slave holds READY low and keeps a pending response, and it answers an
       interrupted transfer with SLVERR after the reset.
     - ``resets_core`` (core reset in each cycle of a write and of a read)
   * - S2
     - Disabling a tile in mid-traffic stops its clock with beats still inside,
       so ``dq_valid`` stays high and old beats leak out later.
     - high
     - The tile enable is applied once, at the spine head, and the valid bit
       travels with the beat. The root gate stays open until the accepted
       beats have left and ``dq_valid`` has fallen.
     - ``tile_disable``
   * - S3
     - The ``clk`` and ``axi_clk`` ports can arrive with skew that the block
       does not see. With 50 ps of skew a path signed off at zero hold slack
       misses by about 42 ps.
     - medium
     - The interface limits the skew between the two ports to 20 ps, and the
       constraints add it to the setup and hold uncertainty between the two
       clocks in both directions.
     - Sign-off timing in func and mbist (inter-clock uncertainty in the SDC)
   * - S4
     - The burst half ``H`` picks the byte of every data register that a pin
       sends and, through mask bit 37, a background term. If ``H`` outlived a
       core reset or ``CTRL.half_clear``, moved on idle cycles or only with
       beats that a tile delivers, a burst after an odd count of beats would
       start on the wrong half and every pin would send the wrong byte.
     - medium
     - No change. ``H`` is 0 after core reset and after ``CTRL.half_clear``,
       is taken and toggled by every valid beat at edge 1, before the tile
       enable applies, and holds over idle cycles.
     - ``isolated``, checked against the model: background function 5 of
       every tile is the burst half alone, a core reset and a ``half_clear``
       each come with ``H`` at 1, tile 0 drops one beat, and three beats with
       gaps are followed by bursts of 2, 7 and 2 beats. ``make
       review-mutants`` shows the run failing when ``half_clear`` is ignored
   * - S5
     - Test software polls the BIST status through the TAP while RUNBIST stays
       current. If a pass through Capture-DR and Shift-DR dropped the RUNBIST
       request, every poll would restart the run, done would never be read,
       and the fail bits of a finished run could be cleared.
     - medium
     - No change. The request falls only on a new instruction, in
       Test-Logic-Reset and on ``trst_n``, and BIST clears the status only
       when a new request rises, so done rises once and the status is kept
       until another instruction is loaded.
     - ``make review-bist`` (status polled for about three run lengths, clean
       and with a stuck map-1 bit, then a second RUNBIST); its self-test
       catches a TAP that drops the request in Capture-DR
   * - S6
     - Scan shift through tile gate enable registers clocked at the root. In
       shift mode (10 ns, gates open) a chain step from such a register into
       a top register launches at the root edge and is captured by the same
       edge 450 ps (FF) to 640 ps (SS) later, so hold misses by about 450 ps
       at FF unless some 20 delay cells stand on each such step.
     - high
     - The gates and their enable registers stay at the ends of the
       branches, clocked with the top's registers, as in release 1.0. The
       trial layout of the root gates missed hold on the chain steps out of
       them by 460 ps and was not kept.
     - ``top-07`` (trial of the root gates); sign-off hold in ``shift``;
       ``make scan-shift``
   * - S7
     - The budget of the path from the spine head into a root gate's enable
       register is the period less the branch and the tile insertion delay
       (909 - 640 ps at SS), not the period less the branch. About 50 ps would
       be left, and a miss delays the first beat after an idle gap to a
       latency of 9.
     - medium
     - As S6: the gates stay at the branch ends. The trial layout missed
       setup into the enable registers by 200 ps.
     - ``top-07``; ``isolated`` (latency 8 of single beats after idle gaps)
   * - S8
     - With the enable registers at the root under the core reset, an
       assertion in mid-traffic would stop every tile clock while
       ``dq_valid`` is high, and the tiles' own reset stages would not
       complete.
     - medium
     - As S6. At the branch ends the enable register is set during core
       reset, so every tile gets its reset edges (R1).
     - ``resets_core``; four-state reset simulation (``make bench-x``)
   * - S9
     - A register-bus access to an idle tile needs the gate open from the
       branch bus stage on. With root gates, the bus term is a further path
       from the north band into the early enable register.
     - medium
     - As S6. The bus term stays a register of the top beside the gate.
     - ``isolated`` (register access to idle tiles)
   * - S10
     - After RUNBIST a beat whose map index equals the hold register's tag
       from before the run would skip the SRAM and send the pre-BIST word,
       and the plan does not say what a table write gets while BIST owns the
       SRAMs.
     - medium
     - No change. The tag-valid bits are cleared at the end of every BIST
       run, and a table access waits for a free cycle or ends with SLVERR
       (:doc:`interface`). The plan now says that the tables hold test
       patterns after BIST.
     - ``bist`` (beats after a run with the old index); ``tables``
   * - S11
     - The two-tile figure is taken with ``tile_enable`` at 0x03. Another pair
       drives more of the spine: at 0x81 both address copies drive a full
       half, by an estimate about 1.4 mW more than at 0x03.
     - medium
     - In release 1.2 a pair bench derived from the locked ``two_tiles`` run
       takes any tile enable, and every pair is measured. At 0x81 the top
       draws 1.7 mW more than at 0x03 on release 1.1 and 0.8 mW more on
       release 1.2, and the worst pair, 0x84, stays at 31.5% of full load.
     - ``make power-pairs``; ``power-03``, ``release-1.2``
   * - S12
     - The plan did not say which registers hold a gate open through stages 6
       to 8 of a beat.
     - low
     - No change to the design. The enable register takes the head bit, the
       branch valid bit and the gate module's three stage bits, as the plan's
       section on gating now lists.
     - ``isolated``; ``two_tiles``
   * - S13
     - If a branch set's valid bit sat behind the gate it controls, the last
       beat would be replayed at the next opening of the gate.
     - low
     - No change. Valid bits are never gated (R1), and the head's slices are
       the only new gated registers.
     - ``isolated``; ``tile_disable``
   * - S14
     - A gate at the start of the tile branches but not of the register
       branch would shift the tiles against the top's registers by the gate's
       delay, differently at each corner.
     - low
     - As S6: the branches keep their release 1.0 build.
     - Sign-off port skew; ``make clock-skew`` at SS and FF in every mode
   * - S15
     - The exception counts in the plan are those of release 1.0.
     - low
     - The counts are taken again from the sign-off of release 1.1 and
       written into the plan's table.
     - Sign-off ``exceptions`` of release 1.1
   * - S16
     - Not a fault. The ``dq_*`` timing is left to sign-off, which read their hold
       60 to 90 ps better than the flow on every earlier layout.
     - none
     - The difference is measured again on the release 1.1 layout.
     - Sign-off hold at FF on ``dq_*`` (``top-07``)
   * - S17
     - Clock nets are not among the nets that keep the router's noise cures.
       A pulse coupled onto an enabled tile's clock branch between edges would
       act as an extra edge, and that tile's 32 pins would fall out of step.
     - high
     - Release 1.3 routes every clock net above the leaves with twice the
       minimum spacing, and the top's trunks and tile branches with twice
       the width too. ``make crosstalk`` estimates the peak of a pulse that
       neighbours can couple onto each clock net, against half the supply.
       On release 1.2 the top's leaves reached 52.1% and its trunks 49.0%;
       on release 1.3 the worst are the top's trunks at 49.7%
       (``axi_clk_registers_branch10431``), its leaves at 43.5% and the
       tile's at 37.4%. The estimate takes every neighbour as switching at
       once against a driver held through its table slope over ln 2, so the
       trunks' margin of 0.3 points is that of a bound, not of a simulation.
     - Closed by run: ``make crosstalk`` in the release run
       (``release-1.3``)
   * - S18
     - Some nets that the cures no longer cover are not timed between
       registers of one clock: the TAP's logic ahead of its registers, which
       tck samples apart from clk, and the scan_en and test_mode trees, which
       case analysis holds in func and no timing window bounds. The core
       reset after its synchronizer was also named.
     - high
     - The cures now run on the whole fan-in of the TAP's registers and on
       the scan_en and test_mode trees as well (392 to 436 nets a stage). The
       core reset after its synchronizer is launched by the synchronizer's
       second stage on clk and timed for setup and hold like any clk path, so
       no change there.
     - ``spine-02`` (layout J); the flow's "noise cures on" lines at each stage
   * - S19
     - Repeaters spaced for the 320 ps transition limit with coupling taken
       as grounded capacitance. Neighbours on the same edge that switch the
       other way raise a net's load by its coupling share (57% mean, 89% at
       worst on the head's nets), and its edge past the limit.
     - medium
     - ``make crosstalk`` reads slew and capacitance at SS with every
       coupling capacitance taken twice. On release 1.2 seventeen slew limits
       broke at the top that way, the worst by 60.4 ps. On release 1.3 none
       breaks on the tile alone (19.8 ps of slack left), the top alone
       (31.7 ps) or flat (19.8 ps), with the long nets spaced and the
       ECO's bound round repairing slews against the coupled load.
     - Closed by run: ``make crosstalk`` in the release run
       (``release-1.3``)
   * - S20
     - The leaves' 45 ps aim is set at SS while the clock-pin limit is read
       at the typical corner. By the ratio of the insertion delays the pins
       could read 62 to 66 ps at SS.
     - medium
     - No change. On layout J the flow read 46.8 ps at SS at the registers and
       sign-off 34.5 ps at the typical corner. The constraints set no
       clock-path limit, and the project's clock-slew check reports every
       mode at SS and FF.
     - Sign-off clocks; ``make clock-slew``
   * - S21
     - The ``dq_*`` hold is judged against the reference register's early
       arrival. Against its late arrival, 62 ps later at FF on release 1.1,
       an output that sign-off reads at +40 ps would read -22 ps, and the
       flow no longer pads these outputs.
     - high
     - Not fixed in release 1.2. On its layout the reference register's
       early and late arrivals at FF are 388.3 and 445.6 ps, and sign-off
       reads the worst ``dq_*`` hold at FF as +57.8 ps against the early one.
       That leaves about +29 ps against the midpoint of the two and about
       +0.5 ps against the late one. The hand-off constraints give the
       budgets as plain delays with the arrival that sign-off takes, and the
       integration notes give both arrivals, so the chip can time the
       serializer's hold against the late one.
     - Open. Sign-off hold at FF; ``make handoff``
   * - S22
     - Not a fault. A 550 um spine net needs repeaters at SS (about 1 ns of
       edge unrepeated), and at 120 to 210 um spacing the path takes about
       250 to 300 ps of the 909 ps period.
     - none
     - No change.
     - ``make spine-wires``; sign-off setup at SS
   * - S23
     - Not a fault. The timing-window argument holds for nets sampled only at
       an edge and timed for setup and hold, the clock gates' enables, the
       SRAM inputs and the paths between ``clk`` and ``axi_clk`` among them.
     - none
     - The plan says "registers of one clock, or of clocks generated from it".
     - Sign-off setup and hold in every mode at SS and FF
   * - S24
     - The top repairs no hold under the bound, which reads hold at FF only.
       Paths between branch registers and tiles cross two trees that share
       no clock path below the port, over about 700 ps of insertion at SS.
     - high
     - Hold under the bound is reported at SS and FF for every level and
       mode, and its misses at the top and flat stand on the pending list
       with their figures. Repairing them in the flow broke the shift mode
       twice (``xtalk-02``, x2 and x6); a trunk that the register tree and
       the tile branches share would cut the spread at its cause and was not
       tried in release 1.3. The branch-to-tile class misses setup and hold
       under the bound at once, so no delay mends it, and hanging the branch
       registers on the tile branches would move the spread to the
       head-to-branch paths (``xtalk-03``); not tried in release 1.3.1.
       For release 1.4 the tiles and the branches hang from one tree with a
       tap per tile (plan, Clock distribution), and the ECO pads hold under
       the bound at the ends that miss, then reads the shift mode. On trial
       t10 the top alone holds +2.8 ps under the bound at FF in every mode,
       branch to tile +56.8 ps on t8 (``top-09``).
     - Open until a release run reads the top and flat. ``make crosstalk``;
       ``top-09``
   * - S25
     - The bound moves edges only, so a glitch on a quiet data net is never
       checked. A spine net held by a small buffer over 200 um, with most of
       its capacitance coupled, can take a pulse past the threshold when
       neighbours of the other tree switch near its capture edge.
     - high
     - Not fixed. The pulse estimate now covers the data nets into
       registers, clock gates, SRAMs and tiles (plan, Crosstalk). On
       release 1.3.1 it reads 169 of the tile's data nets and 562 of the
       top's at or over half the supply, nearly all spine buses whose bits
       switch on one edge, which the timing-window argument of the plan
       (Spine wires) covers but no check reads. Two are glitch-sensitive:
       the core reset synchronizer's second-stage input (67.7%) and a
       ``scan_en`` leaf (56.7%).
     - ``make crosstalk-pulses``, ``xtalk-06``. Open
   * - S26
     - The credit for the common clock path includes the whole difference
       between twice and none of the coupling on the shared trunk. For setup,
       launch and capture are a cycle apart and their neighbours need not
       switch alike.
     - medium
     - No change. The timer gives register paths the same credit, and the
       check gives input paths no more than that.
     - ``make crosstalk`` (raw and credited input figures side by side)
   * - S27
     - The external edge of an input does not follow coupling on the
       reference register's clock path, and the walk reads one path per
       endpoint, so a second path to a register with less credit could end
       worse.
     - medium
     - No change. The raw figure, with no credit, is reported beside the
       credited one for every input path class.
     - ``make crosstalk``
   * - S28
     - Factors of two and zero bound the coupling only for edges of similar
       slew. A spine net near the 320 ps limit beside a fast neighbour can
       see more than twice its coupling.
     - medium
     - Not fixed. No circuit simulation of the spine's nets was run.
     - Open. Not analysed
   * - S29
     - The table words cross ``u_tile_3`` and ``u_tile_4`` on M7 above the
       tiles' M6 wires, and each level's parasitics come from its own
       extraction, so neither holds the coupling between them.
     - medium
     - Not fixed. The flat SPEF joins the levels at the tile pins only.
     - Open. Not analysed
   * - S30
     - The 10 ps neighbour edge of the pulse estimate is assumed, the table
       slope understates a driver's holding resistance, and half the supply
       leaves no margin for supply drop.
     - medium
     - The holding resistance is now the slope over ln 2, and the report
       gives each class's worst estimate with its net. The 10 ps edge and
       the 50% threshold stand as stated in the plan.
     - ``make crosstalk`` (clock nets)
   * - S31
     - Twice the spacing on 2,517 nets in the crowded spine band comes with
       no overflow figure, and the wider branches toggle at idle ahead of
       the tile gates.
     - medium
     - Recorded: global routing ended with 6 tracks of overflow on 3 edges
       (release 1.2: 12 on 12), and idle, two-tile and pair power come from
       the release run.
     - ``xtalk-02``; ``release-1.3``
   * - S32
     - The leakage recovery judges cells at the top alone, with the tiles
       as timing views, while the flat bound reads the paths between the
       register tree and the tiles worse. A cell with 4 ps in hand at the
       top can deepen a flat miss.
     - high
     - No change in the recovery. ``make crosstalk`` and ``make
       flat-timing`` judge the flat level after it in the release run, and
       the flat bound's misses stay on the pending list with that run's
       figures.
     - ``make crosstalk`` (flat); ``make flat-timing``; ``release-1.3.1``
   * - S33
     - A cell one threshold up drives a slower edge, and the recovery checks
       setup slack only; a long spine, branch or ``dq_*`` net could break
       its slew limit under the bound or at sign-off.
     - high
     - No change in the recovery. Sign-off's slew, capacitance and fanout
       check and the bound's slew and capacitance check at SS judge the
       recovered layout.
     - Sign-off electrical; ``make crosstalk`` (slews and caps at SS);
       ``power-04`` (x12 electrical passed); ``release-1.3.1``
   * - S34
     - The ECO's timer takes the port budgets' reference arrival
       differently from sign-off's, so a swap kept at +4 ps in the ECO's
       reading could leave a port path negative at sign-off.
     - high
     - No change in the recovery. Sign-off's setup at SS on the recovered
       layout judges every port path.
     - Sign-off setup at SS; ``release-1.3.1``
   * - S35
     - The recovery loads the func mode only; a cell with slack in func can
       lie on a shift-only path (the reset's paths from ``axi_rst_n``).
     - medium
     - No change in the recovery. Sign-off times func, shift and mbist, and
       ``make crosstalk`` reads the bound in every mode.
     - Sign-off setup and hold, every mode; ``make crosstalk``;
       ``release-1.3.1``
   * - S36
     - The power saving of 0.87 mW exceeds the top's leakage saving, so the
       before and after figures could differ in activity or scope.
     - medium
     - Not a fault of the figures: both come from release 1.3's activity at
       SS on the same scope; the rest of the saving is the combinational
       cells' dynamic power (10.37 to 9.81 mW), since a super-low cell draws
       more internal power for each edge. The plan now gives the split.
     - ``power-04``; ``make power-report`` in ``release-1.3.1``
   * - S37
     - The recovery weakened drivers of glitch-sensitive nets (reset
       synchronizers, BIST synchronizers, TAP logic), which the noise cures
       had sized, and could slow synchronizer registers.
     - medium
     - Fixed: every cell with a pin on a glitch-sensitive net stays (5 of
       the 13 drivers below RVT on those nets had changed in trial x12).
     - ``power-04``; ``flow/top/recover.tcl``
   * - S38
     - A register's setup time changes with its threshold and shows only at
       its data pins, which the per-cell check did not read; the check does
       not re-time other fanout paths of the driver.
     - low
     - Fixed for the first part: the check takes the worst slack over every
       non-clock pin. The second is left to the full re-time of sign-off
       and the own checks after the ECO.
     - Sign-off setup at SS; ``release-1.3.1``
   * - S39
     - Only the leaves' slew is budgeted. The top node drives two arms of
       about 148 um to its repeaters and the centre root, and each half
       node two arms of 147 um, about 60 fF on a BUFx12f, four times a
       leaf's load. Scaled from the leaf's figure that is 70 to 110 ps at
       SS before the arms' own RC, over the clock-path limit of 60 ps.
     - high
     - Not changed. The tree's nets have twice the minimum width, which
       halves their resistance, and the builder's own report of the tree
       stage gives at most 45.4 ps at a register. The limit is read at
       every pin of the tree at each corner by sign-off's electrical check
       and ``make clock-slew``; the crosstalk check reads every slew under
       the bound at SS.
     - ``make clock-slew``, sign-off; ``top-09`` (trial t8 bound check)
   * - S40
     - The taps sit north of the tiles and the columns south of them, so
       the clock from a tap to its column's registers crosses the tile, at
       least 46 um, below the tap and therefore unshared on every path
       between a column and its tile. The section calls the column delays
       short wires and leaves the crossing out of what the bound can move.
     - high
     - Accepted and stated: the crossing runs over the tile on M7 or through
       the channels, in the column's tree below the tap, and the bound reads
       it with the rest of that tree. Moving the tile's clock pin to the
       south edge would change the frozen tile. The branch-to-tile and
       tile-to-branch classes of the bound measure its cost.
     - ``make crosstalk`` classes branch_to_tile and tile_to_branch (top
       and flat); ``top-09``
   * - S41
     - The ``dq_*`` hold is read against the reference register's early
       arrival, and the section does not say which arrival the hand-off's
       minimum delays carry.
     - medium
     - As S21: the hand-off constraints carry the arrival that sign-off
       takes, and the integration notes give both. Not changed by the tree.
     - ``make crosstalk`` (dq hold against both arrivals); integration notes
   * - S42
     - The top's registers spread 50.4 ps at SS on trial t8 (622.6 to
       673.0 ps), against a window of 45.5 ps about the ports' common mean;
       the section gives no figure for the port registers themselves.
     - medium
     - The spread quoted is every register of the top, not the ``pg_*``
       registers, which sit in the centre's tree. The port registers are
       measured on the final layout, in every mode at both corners.
     - ``make clock-skew`` (port registers, flat, every mode)
   * - S43
     - ``axi_clk`` shares no clock path with ``clk``, so every path between
       the two takes the bound on both trees, and any offset between the
       two ports' edges falls whole on them.
     - medium
     - Not changed. The two clocks enter on separate ports because the AXI
       master needs a clock edge it can time against (Clocking), and the
       integration notes limit their skew to 20 ps, which the constraints
       add to the uncertainty of every crossing path. The bound reads these
       paths among its classes.
     - ``make crosstalk`` (top_other); sign-off setup and hold
   * - S44
     - If the AXI ports' budgets counted from a ``clk`` register, an AXI
       input's delay would meet the ``clk`` edge 909 ps later instead of
       the ``axi_clk`` edge 1,818 ps later.
     - medium
     - Not a fault: each clock's ports count from a reference register of
       that clock (``at_mean_arrival`` per clock, ``axi_clk`` for the AXI
       ports).
     - Sign-off setup at SS on the AXI inputs
   * - S45
     - Twelve sinks within 30 um need 60 to 84 um of wire, 19 to 24 fF with
       their pins, not the 15 fF that the section quotes, and the leaves
       keep the default rule, so the bound's coupling adds more.
     - medium
     - The section now says the limits bound the load and quotes the
       builder's measured slew (at most 45.4 ps at a register at SS on
       trial t8). The slews under the bound are read at every pin.
     - ``make clock-slew``; ``make crosstalk`` (slew at SS under the bound)
   * - S46
     - The section gives no clocking for scan shift. A chain hop between
       ``clk`` and ``axi_clk`` registers shares no clock path, and hops
       between a column and its tile take the corner residual.
     - medium
     - Shift mode is timed by sign-off and repaired by the ECO's shift
       round (Spine wires). The gates open with ``scan_en`` (R1), and
       ``make scan-shift`` shifts every chain on the final netlists.
     - Sign-off hold at FF in shift; ``make scan-shift``
   * - S47
     - The requirements place the per-tile gate near the root, and the
       section puts it at the tap, after six BUFx12f, which keep switching
       in idle and with two tiles active. The gate is clocked well before
       the registers that launch its enable.
     - low
     - The gate stands at the end of the tile's clock path since release
       1.1, because a gate at the root was clocked about 400 ps before its
       enable register (``top-07``, Clock distribution of release 1.3.1).
       The ungated part is in the idle and two-tile power figures.
     - ``make power-report`` (idle, two tiles); sign-off clock gating check
   * - S48
     - A column of 152 registers needs 13 leaves, about three stages, not
       the seven that the section quotes, and branches of unequal depth in
       one column split between the corners.
     - low
     - The depth quoted is the builder's path depth, which counts the clock
       gates and the leaves; it balances each root's gated and free
       branches (skew at most 12.3 ps at SS on trial t8).
     - The tree stage's report per root
   * - S49
     - The arm lengths do not fit one tile pitch once each level is 4 um
       higher than the one below.
     - low
     - Not a fault: the rows change the arms' height, not their length. The
       tile pins are 147.3 um apart (151.2 um across the centre channel), so
       the arms are 73.7, 147.3 and 296.6 um, and with the rows and the 77 um
       from the port the way to a tap is about 606 um. The section now gives the pitch.
     - ``flow/top/cts.tcl`` (positions from the tile pins)
   * - S50
     - If the tile and column gates close during reset, a reset of ``clk``
       alone stops their clocks and synchronously reset registers behind
       them keep their state.
     - low
     - Not a fault: each root gate's enable register is set during core
       reset, and the inner gates open during reset (R1).
     - Four-state reset simulation; ``isolated``
