# Top global and detailed routing, with repair on the global routes

source flow/top/setup.tcl
source flow/top/report.tcl
source $::env(PNR_HOOKS)

set ::clock_tree_built 1
open_top_stage 7_cts
set_propagated_clock [all_clocks]
pnr_repair_effort

# Global route
global_route -congestion_report_file $reports_dir/8_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_grt_before_repair

# Repair on the global routes
#
# Setup and limits only. The clock arrivals that the timer takes from the
# global routes spread 150 ps wider than extraction shows, and a hold repair
# here put in 16,000 buffers, so hold waits for the extracted wires of the
# ECO stage.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
pnr_cure_nets [glitch_sensitive_nets]
repair_timing -setup -setup_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/8_grt_congestion_repair.rpt
global_connect
check_supply_pins
estimate_parasitics -global_routing
report_stage 8_grt

# ASAP7's technology LEF has no antenna rules, so the repair and both checks
# are expected to find nothing.
repair_antennas
check_antennas -report_file $reports_dir/8_grt_antennas.rpt

# Detailed route
detailed_route -output_drc $reports_dir/8_route_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/8_route_antennas.rpt

save_top_stage 8_route
extract_for_timing $results_dir/8_route.spef
report_stage 8_route
