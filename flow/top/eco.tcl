# Top ECO on the routed and filled database: clock delays set again on the
# extracted wires, then the last setup, hold and limit misses

source flow/top/setup.tcl
source flow/top/report.tcl
source $::env(PNR_HOOKS)
source flow/top/balance.tcl
source flow/top/port_paths.tcl
source flow/top/recover.tcl

set ::clock_tree_built 1
open_top_stage 9_finish
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
pnr_repair_effort
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set routed 1

# The functional sessions of the ECO leave test_mode free. It selects
# nothing but the two reset bypasses, so the functional paths stay as they
# are and the bounds of 909 ps from rst_n and axi_rst_n through the bypasses,
# which only shift mode times, join them: the bypass from rst_n runs through
# the same reset tree and register file logic as the functional paths, and a
# round in shift mode that mended it alone (shift bound -238.5 to +174.9 ps)
# left the functional bound at -136.7 ps (runs/xtalk-09.rst). test_mode has
# no input delay, so no path starts there.
#
# Scan inputs into the tiles
#
# The inputs' budgets count from the register nearest the mean clock
# arrival (at_mean_arrival). Here that is a register of the top, and the
# tiles are their timing views, which read the tile's clock tree and its
# scan inputs' hold buffers without coupling. Flat, it is a tile register,
# and under the crosstalk bound a scan input's path into a tile's first
# scan register takes the bound's views of the whole clock path on both
# sides, with no common path credited. On release 1.5's top the worst
# scan input read 14.9 ps less hold flat at FF than here (scan_in[5],
# +7.47 against -7.43 ps): the tile read 19.9 ps worse than its view, and
# the flat reference register stood 3.1 ps later than the top's, against
# 13.6 ps on release 1.4 (runs/xtalk-10.rst). Setup at SS reads worse flat
# by about as much again for the time at SS: with the scan inputs' hold
# padded for the flat reading alone, scan_in[11] read +12.87 ps here and
# -43.60 ps flat (release-1.6-01).
#
# The ECO therefore times the scan inputs with their earliest arrival
# scan_input_hold_margin before their budget and, in the functional mode,
# their latest scan_input_setup_margin after it, in every session. Hold
# repair puts in no cell that breaks setup, so on a scan input with little
# room the two margins share it out. In shift mode the inputs have ten
# nanoseconds.
set scan_input_hold_margin 20
set scan_input_setup_margin 60
set budgets [open constraints/minotaur_dg.budgets.sdc]
if {![regexp {set_input_delay \{\*\}\$outside -max (\d+) \[get_ports scan_in\*\]} [read $budgets] -> scan_input_budget]} {
    error "no scan_in budget in constraints/minotaur_dg.budgets.sdc"
}
close $budgets
proc time_scan_inputs {sdc} {
    set reference [at_mean_arrival clk]
    set_input_delay {*}$reference -min [expr {-$::scan_input_hold_margin}] [get_ports scan_in*]
    if {$sdc eq $::env(TOP_SDC)} {
        set_input_delay {*}$reference -max [expr {$::scan_input_budget + $::scan_input_setup_margin}] [get_ports scan_in*]
    }
}
proc read_eco_constraints {sdc} {
    read_constraints $sdc
    if {$sdc eq $::env(TOP_SDC)} {
        unset_case_analysis [get_ports test_mode]
    }
    time_scan_inputs $sdc
}
unset_case_analysis [get_ports test_mode]
time_scan_inputs $::env(TOP_SDC)

# The port budgets follow the extracted clock arrivals, and a load that the
# constraints set after the parasitics were read is timed wrongly until
# they are read again.
set eco_sdc $::env(TOP_SDC)
proc time_extracted {spef} {
    extract_for_timing $spef
    read_eco_constraints $::eco_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# A round follows where the loaded mode is short of the sign-off targets
# (setup 20 ps, hold 10 ps) or a limit is broken.
proc misses {{setup 20} {hold 10}} {
    return [expr {[worst_slack -max] < $setup || [worst_own_hold] < $hold
        || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
}

# One round: edits, repair, legal places for new and resized cells, and the
# router on every net that they touch. The sign-off read an AXI input's hold
# 10 ps worse than this session, and a scan path's 0.5 ps under the margin,
# so hold repair keeps 12 ps in hand, the dq_* outputs aside
# (flow/top/port_paths.tcl). Slew repair keeps a
# tenth of each limit, because two nets that met their limits before a
# round missed them by 10% after it.
proc eco_round {name edits {setup_margin 20} {hold_margin 12} {setup_options {}}} {
    global block hold_cells results_dir reports_dir
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set ::removed_delay_nets {}
    global_route -start_incremental
    uplevel #0 $edits

    # scan_en's own tree is repaired in the functional mode, where it is free
    set functional [expr {$::eco_sdc eq $::env(TOP_SDC)}]
    if {$functional} {
        unset_case_analysis [get_ports scan_en]
    }
    repair_design -slew_margin 10
    if {$functional} {
        set_case_analysis 0 [get_ports scan_en]
    }
    repair_timing -setup -setup_margin $setup_margin {*}$setup_options
    if {[regexp {^missed:(\S+)$} $hold_margin -> margin]} {
        unset_dont_use $hold_cells
        without_port_hold [list pnr_repair_hold $margin]
        set_dont_use $hold_cells
    } elseif {$hold_margin ne "none"} {
        unset_dont_use $hold_cells
        repair_hold $hold_margin -max_buffer_percent 60
        set_dont_use $hold_cells
    }
    repair_design -slew_margin 10

    # Only new and resized cells move.
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set dirty {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $before $inst_name]
                && [dict get $before $inst_name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set dirty [$net getName] $net
            }
        }
    }
    foreach net $::removed_delay_nets {
        dict set dirty [$net getName] $net
    }
    foreach net [dict values $dirty] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO $name: [dict size $dirty] nets rerouted"

    global_route -end_incremental -congestion_report_file $reports_dir/${name}_congestion.rpt
    # A round's detailed route stops after 20 rounds of its own (64 by
    # default). The rounds that reroute the nets across the tile row at
    # three times the minimum spacing on M7 can leave pairs of them on one
    # track over the whole row, which the router's windows cannot part: one
    # such round stayed at 290 to 337 violations from its seventh round on.
    # A second call starts afresh from the wires left and parted them: the
    # limits round went from 2,388 and the last functional round from 2
    # violations to none (runs/xtalk-11.rst, trials p2 and p8).
    detailed_route -output_drc $reports_dir/${name}_drc.rpt -verbose 1 -droute_end_iter 20
    if {[file size $reports_dir/${name}_drc.rpt] > 0} {
        puts "ECO $name: violations left, detailed route called again"
        detailed_route -output_drc $reports_dir/${name}_again_drc.rpt -verbose 1 -droute_end_iter 20
    }
    check_antennas -report_file $reports_dir/${name}_antennas.rpt
    time_extracted $results_dir/$name.spef
    report_stage $name
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps after the round" $name [worst_slack -max] [worst_slack -min]]
}

time_extracted $results_dir/eco_before.spef
report_stage eco_before
remove_fillers

# The first round sets the clock delays again on the extracted wires, where
# the centre's registers came out 166 ps later than the clock tree stage
# estimated (trial t8), and pads the input ports' hold anew. A second round repairs what
# the first left.
set latest $results_dir/eco_1.spef
eco_round eco_1 {
    strip_input_hold
    balance_tiles
    balance_columns
    balance_centre
    balance_axi_clk
    read_eco_constraints $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    read_spef $results_dir/eco_before.spef
}
if {[misses]} {
    unset_dont_use $hold_cells
    without_port_hold {pnr_repair_routed 20 12 $platform_dir/rcx_patterns.rules}
    set_dont_use $hold_cells
    time_extracted $results_dir/eco_2.spef
    set latest $results_dir/eco_2.spef
    report_stage eco_2
    puts [format "ECO eco_2: setup %.1f ps, hold %.1f ps after the rounds" [worst_slack -max] [worst_slack -min]]
}

# Crosstalk bound
#
# A round on the bound's reading of the extracted wires (doc/plan.rst,
# Crosstalk): the late arrivals take each coupling capacitance the first
# factor of TOP_ECO_COUPLING times and the early arrivals the second's, so
# that the repair sizes cells and repeaters for the coupled load and mends
# the slews that coupling breaks. It keeps 10 ps of setup in hand, since the
# reroute after it took back about 5 ps on the spine (runs/xtalk-08.rst). It pads hold only at the ends that miss
# 2 ps under the bound: a full hold repair there lengthened paths that only
# the shift mode times (the reset's bound from axi_rst_n, -92.6 ps in trial
# x2), and the shift round at the end now reads that mode. A last round
# under sign-off's reading follows where the first left a miss.
proc read_bound {spef} {
    lassign $::env(TOP_ECO_COUPLING) late early
    read_spef -max -keep_capacitive_coupling -coupling_reduction_factor $late $spef
    read_spef -min -keep_capacitive_coupling -coupling_reduction_factor $early $spef
}
# the LEFs that sign-off's extraction reads
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt $::env(TOP_VT) {
    lappend lefs $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
lappend lefs $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef $::env(TOP_TILE_VIEWS)/minotaur_tile.lef
if {[info exists ::env(TOP_ECO_COUPLING)] && $::env(TOP_ECO_COUPLING) ne ""} {
    # the wires as sign-off extracts them
    set latest $results_dir/eco_bound_in.spef
    extract_as_signoff $results_dir/eco_bound_in.def $latest $lefs
    read_bound $latest
    report_stage eco_bound_before
    puts [format "ECO bound: setup %.1f ps, hold %.1f ps before the round" [worst_slack -max] [worst_slack -min]]
    eco_round eco_bound [list read_bound $latest] 10 missed:2
    if {[misses]} {
        eco_round eco_3 {} 20 12
    }
}

# Leakage recovery
#
# The bound round sizes port and repair buffers for the coupled load with
# super-low-threshold cells, and many of them end on paths with slack to
# spare once the rounds are done (release 1.3: 6,278 super-low cells at the
# top, whose own cells drew 18.18 mW against 15.76 mW on release 1.2).
# Cells of the data paths go one threshold up, one at a time with the most
# slack first, and back where the bound's reading of the final wires leaves
# under TOP_RECOVER_MARGIN of setup through them (flow/top/recover.tcl).
# The bound reads each path no faster than sign-off does; a slower data
# cell only adds hold; the footprints stay, so no wire changes. Drivers of
# the glitch-sensitive nets keep the threshold that the noise cures gave
# them (on release 1.3's layout 5 of their 13 drivers below RVT would have
# changed otherwise).
if {[info exists ::env(TOP_RECOVER_MARGIN)] && $::env(TOP_RECOVER_MARGIN) ne ""} {
    if {![info exists ::env(TOP_ECO_COUPLING)] || [llength $::env(TOP_ECO_COUPLING)] != 2} {
        error "leakage recovery reads the bound: TOP_ECO_COUPLING must give two factors"
    }
    set latest $results_dir/eco_recover_in.spef
    extract_as_signoff $results_dir/eco_recover_in.def $latest $lefs
    read_bound $latest
    puts [format "ECO recover: bound setup %.1f ps, hold %.1f ps, cells by threshold %s before" \
        [worst_slack -max] [worst_slack -min] [vt_counts]]
    set changed [recover_thresholds $::env(TOP_RECOVER_MARGIN) [glitch_sensitive_nets]]
    puts [format "ECO recover: bound setup %.1f ps, hold %.1f ps, %d changes of threshold, cells by threshold %s after" \
        [worst_slack -max] [worst_slack -min] $changed [vt_counts]]
    # The recovery keeps setup but can leave a slower driver over a slew
    # limit under the bound (three tile inputs on trial t6), and the bound
    # round's hold cells do not follow the later rounds' wires (six ends in
    # the centre at -8.3 ps on trial t9). A round on the bound's reading of
    # the recovered layout mends both, its hold at the ends that miss.
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [worst_own_hold] < 0} {
        eco_round eco_limits [list read_bound $latest] 4 missed:2
    } else {
        read_spef $latest
    }
    report_stage eco_recover
    puts [format "ECO recover: setup %.1f ps, hold %.1f ps after recovery" [worst_slack -max] [worst_slack -min]]
}

# Shift mode
#
# The scan inputs into the tiles and the resets' bounds are timed in shift
# mode, which the rounds above do not load, and their repairs and the
# recovery can move them. The shift rounds read the bound, keep no credit
# for the common clock that the timer omits on input paths (about 30 ps on
# the path from rst_n), and repair only by larger or faster cells and by
# buffers: under the 10 ns shift clock every functional path has nine
# nanoseconds to give, and swapped pins, smaller cells, rebuilt logic, moved
# cells and a changed clock tree would take them. A round in one mode can
# still take what the other needs, so the functional bound is read after
# each shift round, and the shift bound after each functional one, for at
# most two turns.
proc read_mode_bound {name sdc} {
    global results_dir lefs
    set ::eco_sdc $sdc
    set spef $results_dir/${name}_in.spef
    extract_as_signoff $results_dir/${name}_in.def $spef $lefs
    read_eco_constraints $sdc
    set_propagated_clock [all_clocks]
    read_bound $spef
    return $spef
}
set shift_options [concat {-skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp} [pnr_setup_keeps_places]]
if {[info exists ::env(TOP_ECO_COUPLING)] && $::env(TOP_ECO_COUPLING) ne ""} {
    for {set turn 1} {$turn <= 2} {incr turn} {
        set spef [read_mode_bound eco_shift_bound_$turn $::env(TOP_SHIFT_SDC)]
        puts [format "ECO shift bound %d: setup %.1f ps before the round" $turn [worst_slack -max]]
        if {[worst_slack -max] >= 0 && ![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count]} {
            break
        }
        eco_round eco_shift_bound_$turn [list read_bound $spef] 0 none $shift_options
        set spef [read_mode_bound eco_func_bound_$turn $::env(TOP_SDC)]
        puts [format "ECO func bound %d: setup %.1f ps, hold %.1f ps after the shift round" $turn [worst_slack -max] [worst_own_hold]]
        if {[worst_slack -max] >= 2 && [worst_own_hold] >= 0} {
            continue
        }
        eco_round eco_func_bound_$turn [list read_bound $spef] 10 missed:2
    }
    if {[info exists spef] && $::eco_sdc eq $::env(TOP_SHIFT_SDC)} {
        set spef [read_mode_bound eco_func_bound_last $::env(TOP_SDC)]
        puts [format "ECO func bound: setup %.1f ps, hold %.1f ps after the shift rounds" [worst_slack -max] [worst_own_hold]]
        if {[worst_slack -max] < 0 || [worst_own_hold] < 0} {
            eco_round eco_func_bound_last [list read_bound $spef] 10 missed:2
        }
    }
}

# Then sign-off's reading of both modes, with the margins of the rounds above.
set eco_sdc $::env(TOP_SHIFT_SDC)
time_extracted $results_dir/eco_shift_in.spef
report_stage eco_shift_before
puts [format "ECO shift: setup %.1f ps, hold %.1f ps before the round" [worst_slack -max] [worst_own_hold]]
if {[misses 25 12]} {
    # Setup and limits only: a hold repair here padded ends that the
    # functional mode needs fast, and its setup fell from 49.8 to 11.3 ps.
    eco_round eco_shift {} 25 none $shift_options
    puts [format "ECO shift: setup %.1f ps, hold %.1f ps after the round" [worst_slack -max] [worst_own_hold]]
}
set eco_sdc $::env(TOP_SDC)
time_extracted $results_dir/eco_func.spef
puts [format "ECO func: setup %.1f ps, hold %.1f ps after the shift round" [worst_slack -max] [worst_own_hold]]
if {[misses]} {
    eco_round eco_func {} 20 missed:12
    puts [format "ECO func: setup %.1f ps, hold %.1f ps after its last round" [worst_slack -max] [worst_own_hold]]
}

# Fill again
unset_dont_use FILLERxp5_ASAP7_75t_R
filler_placement {DECAP* FILLER*}
global_connect
check_supply_pins
check_placement -verbose
pnr_check_routing $reports_dir/final_drc.rpt
check_power_grid -net VDD -error_file $reports_dir/final_VDD.rpt
check_power_grid -net VSS -error_file $reports_dir/final_VSS.rpt

save_top_stage final
write_def $results_dir/final.def
# the final report reads the functional mode as sign-off does, with
# test_mode held and the scan inputs at their budgets
extract_for_timing $results_dir/final.spef
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $results_dir/final.spef
report_stage final
