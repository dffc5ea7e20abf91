# Tile ECO on the routed database: the last setup, hold and limit misses

source flow/common/load.tcl
source flow/tile/settings.tcl
source flow/tile/report.tcl
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The round reads the finish stage's wires as sign-off extracts them, from
# a DEF, so that the router's own extraction does not drop its patches from
# a database that may be written unchanged. With TILE_ECO_SPEF set to a
# sign-off run's parasitics folder, it reads that run's files instead.
if {[info exists ::env(TILE_ECO_SPEF)] && $::env(TILE_ECO_SPEF) ne ""} {
    set spefs [list slow $::env(TILE_ECO_SPEF)/SS.spef fast $::env(TILE_ECO_SPEF)/FF.spef]
} else {
    set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt $::env(FLOW_VT) {
        lappend lefs $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
    }
    set spef $::env(FLOW_REPORTS)/eco_in.spef
    extract_as_signoff $::env(FLOW_REPORTS)/eco_in.def $spef $lefs
    set spefs [list slow $spef fast $spef]
}

# Readings of the parasitics, each with the slack that the round keeps in
# hand under it:
#   signoff  each coupling capacitance grounded once, as sign-off reads it
#   bound    the crosstalk bound of doc/plan.rst (Crosstalk): the late
#            arrivals take each coupling capacitance the first factor of
#            TILE_ECO_COUPLING times, the early arrivals the second's, so
#            that the repair sizes cells and repeaters for the coupled load
proc read_views {reading} {
    global spefs
    dict for {corner spef} $spefs {
        if {$reading eq "bound"} {
            lassign $::env(TILE_ECO_COUPLING) late early
            read_spef -corner $corner -max -keep_capacitive_coupling -coupling_reduction_factor $late $spef
            read_spef -corner $corner -min -keep_capacitive_coupling -coupling_reduction_factor $early $spef
        } else {
            read_spef -corner $corner $spef
        }
    }
}
set readings [list signoff $eco_setup_margin $eco_hold_margin]
if {[info exists ::env(TILE_ECO_COUPLING)] && $::env(TILE_ECO_COUPLING) ne ""} {
    set readings [list bound $eco_bound_setup_margin $eco_bound_hold_margin {*}$readings]
}

proc worst {side} {
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

proc misses {setup_margin hold_margin} {
    return [expr {[worst max] < $setup_margin || [worst min] < $hold_margin
        || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]
        || [sta::max_fanout_violation_count]}]
}

# Rounds of repair and routing. The router moves wires that a round did not
# touch, and with them the coupling, so each routed round is extracted again
# and read under both readings, up to eco_rounds times.
set repaired 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set edited 0
    foreach {reading setup_margin hold_margin} $readings {
        read_views $reading
        report_stage eco_before_${reading}_$round
        if {![misses $setup_margin $hold_margin]} {
            puts "ECO $round $reading: setup [worst max] ps, hold [worst min] ps, nothing to repair"
            continue
        }
        puts "ECO $round $reading: setup [worst max] ps, hold [worst min] ps before the repair"
        if {!$edited} {
            if {!$repaired} {
                remove_fillers
            }
            global_route -start_incremental
        }
        repair_design
        repair_timing -setup -setup_margin $setup_margin
        pnr_repair_hold $hold_margin
        puts "ECO $round $reading: setup [worst max] ps, hold [worst min] ps after the repair"
        set edited 1
    }
    if {!$edited} {
        break
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/eco_congestion.rpt
    detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -verbose 1
    check_route_report $::env(FLOW_REPORTS)/eco_drc.rpt
    if {[check_antennas -report_file $::env(FLOW_REPORTS)/eco_antennas.rpt]} {
        error "antenna violations after the ECO route"
    }
    set repaired 1
    if {![info exists lefs]} {
        break
    }
    set spef $::env(FLOW_REPORTS)/eco_round_$round.spef
    extract_as_signoff $::env(FLOW_REPORTS)/eco_round_$round.def $spef $lefs
    set spefs [list slow $spef fast $spef]
}

if {$repaired} {
    filler_placement $fill_cells
    global_connect
    check_supply_pins
    check_placement -verbose
    pnr_check_routing $::env(FLOW_REPORTS)/eco_fill_drc.rpt
    check_route_report $::env(FLOW_REPORTS)/eco_fill_drc.rpt
} else {
    puts "ECO: nothing to repair"
}

write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF_OUT)

if {$repaired} {
    extract_for_timing [file rootname $::env(FLOW_OUT)].spef
    report_stage eco
    puts "ECO: setup [worst max] ps, hold [worst min] ps after the round, sign-off's reading"
}
