# Tile repair and detailed placement

source flow/common/load.tcl
source flow/tile/settings.tcl
open_stage

set_dont_use $dont_use_cells
estimate_parasitics -placement

# scan_en is held by case analysis, which keeps its net out of repair; the
# constant is lifted for repair_design alone so that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_to place_timing.rpt {
    report_tns
    report_wns
    report_worst_slack -max
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
}
report_to place_area.rpt {
    report_design_area
    report_cell_usage
}

write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF_OUT)
