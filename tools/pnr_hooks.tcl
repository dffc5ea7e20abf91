# Options and checks of laypnr beyond OpenROAD's commands. The layout scripts
# reach them through these procs, so another router needs only this file.

# Bounds on the clock tree's skew and on the slew at its sinks
proc pnr_clock_tree_bounds {max_skew sink_slew} {
    return [list -max_skew $max_skew -max_sink_slew $sink_slew]
}

# The router's checker on the wires as they stand, markers into the report
proc pnr_check_routing {report} {
    detailed_route -check_only -output_drc $report
}

# Setup repair that goes on while area is cheap: the top's rows are mostly
# empty, and the repair's default price of area stopped it 40 ps short on
# the long spine wires.
proc pnr_repair_effort {} {
    set_effort high
    set_opt_config -area_per_period 20
}

# Repair rounds on the routed database against extracted wires, with the
# router on every net that a round touches and late long nets moved to
# faster layers first; a round that loses is undone.
proc pnr_repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -rounds 6 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -hold_args [list -max_buffer_percent 60] -design_args [list -slew_margin 10]
}
