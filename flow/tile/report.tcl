# Timing and size figures that every stage after the clock tree reports

proc report_stage {name} {
    report_to ${name}_timing.rpt {
        puts "setup (worst over the corners)"
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        puts "hold (worst over the corners)"
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
        report_clock_skew -setup -digits 1
        report_clock_skew -hold -digits 1
        report_clock_latency -digits 1
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
        report_checks -path_delay max -scenes slow -group_path_count 5 -format end
        report_checks -path_delay min -scenes fast -group_path_count 5 -format end
        report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
    }
    report_to ${name}_area.rpt {
        report_design_area
        report_cell_usage
    }
}

# The timer takes extracted parasitics only through a SPEF file.
proc extract_for_timing {spef} {
    global platform_dir
    set_cut_resistances
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Stops the stage on any marker that the router's checker left in its report.
proc check_route_report {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set stream [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    if {$markers} {
        error "$markers routing violations, see $report"
    }
}
