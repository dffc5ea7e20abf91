# Tile fill and final database

source flow/common/load.tcl
source flow/tile/settings.tcl
source flow/tile/report.tcl
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

# Fill
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

# The fill goes in after routing, so the router checks it against the wires.
pnr_check_routing $::env(FLOW_REPORTS)/finish_drc.rpt
check_route_report $::env(FLOW_REPORTS)/finish_drc.rpt
if {[check_antennas -report_file $::env(FLOW_REPORTS)/finish_antennas.rpt]} {
    error "antenna violations after fill"
}
check_power_grid -net VDD -error_file $::env(FLOW_REPORTS)/finish_VDD.rpt
check_power_grid -net VSS -error_file $::env(FLOW_REPORTS)/finish_VSS.rpt

# Extraction drops the router's patches, so the database is written first.
write_db $::env(FLOW_OUT)
extract_for_timing [file rootname $::env(FLOW_OUT)].spef
report_stage finish
