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

# The finish stage's extraction, since a new one here would drop the
# router's patches from a database that may be written unchanged. With
# TILE_ECO_SPEF set to a sign-off run's parasitics folder, the round works
# from sign-off's own extraction instead.
if {[info exists ::env(TILE_ECO_SPEF)] && $::env(TILE_ECO_SPEF) ne ""} {
    read_spef -corner slow $::env(TILE_ECO_SPEF)/SS.spef
    read_spef -corner fast $::env(TILE_ECO_SPEF)/FF.spef
} else {
    read_spef [file rootname $::env(FLOW_IN)].spef
}
report_stage eco_before

proc worst {side} {
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

proc misses {} {
    return [expr {[worst max] < 0 || [worst min] < 0
        || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]
        || [sta::max_fanout_violation_count]}]
}

if {[misses]} {
    puts "ECO: setup [worst max] ps, hold [worst min] ps before the round"
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/eco_congestion.rpt
    detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -verbose 1
    check_route_report $::env(FLOW_REPORTS)/eco_drc.rpt
    if {[check_antennas -report_file $::env(FLOW_REPORTS)/eco_antennas.rpt]} {
        error "antenna violations after the ECO route"
    }

    filler_placement $fill_cells
    global_connect
    check_supply_pins
    check_placement -verbose
    pnr_check_routing $::env(FLOW_REPORTS)/eco_fill_drc.rpt
    check_route_report $::env(FLOW_REPORTS)/eco_fill_drc.rpt
    set repaired 1
} else {
    puts "ECO: nothing to repair"
    set repaired 0
}

write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF_OUT)

if {$repaired} {
    extract_for_timing [file rootname $::env(FLOW_OUT)].spef
    report_stage eco
    puts "ECO: setup [worst max] ps, hold [worst min] ps after the round"
}
