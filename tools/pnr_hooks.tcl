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
