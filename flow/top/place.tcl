# Top repair and detailed placement, with the placed top's reports

source flow/top/setup.tcl
source $::env(PNR_HOOKS)

open_top_stage 5_stitch
set block [ord::get_db_block]
estimate_parasitics -placement

# scan_en is held by case analysis, which keeps its net out of repair; the
# constant is lifted for repair_design alone so that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
pnr_cure_nets [glitch_sensitive_nets]

repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_top_stage 6_place
write_def $results_dir/6_place.def

# Reports
estimate_parasitics -placement
report_to_file 6_place_timing.rpt {
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
}
report_to_file 6_place_area.rpt {
    report_design_area
    report_cell_usage
}

# The top's own cells, without macros and taps, and their share of the rows
set own 0
set own_slvt 0
set own_area 0
set tap_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr own
    set own_area [expr {$own_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr own_slvt
    }
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set report [open $reports_dir/6_place_cells.rpt w]
puts $report [format "own cells %d, %.1f um2, SLVT %d (%.1f%%)" $own $own_area $own_slvt [expr {100.0 * $own_slvt / $own}]]
puts $report [format "taps and caps %.1f um2, rows %.1f um2, utilization %.1f%%" $tap_area $row_area \
    [expr {100.0 * ($own_area + $tap_area) / $row_area}]]
close $report
