# Tile global and detailed routing, with repair on the global routes

source flow/common/load.tcl
source flow/tile/settings.tcl
source flow/tile/report.tcl
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Clock nets above the leaves keep twice the minimum spacing from their
# neighbours (design review S17).
source flow/common/clock_ndr.tcl
create_ndr -name clock_spaced -spacing *2
assign_clock_rules {clk} {} {* clock_spaced}

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(FLOW_REPORTS)/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage grt_before_repair

# Repair on the global routes
#
# Setup is repaired with the signal layers' capacitance raised to what the
# crosstalk bound's late arrivals see, ground plus twice the coupling, so
# that drivers are sized for the coupled load before the wires are laid.
# Hold and the limits are repaired on the platform's values.
global_route -start_incremental
repair_design
set_coupled_wire_values $signal_layers $bound_wire_scale
unset_dont_use $scan_cells_to_size
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
set_dont_use $scan_cells_to_size
set_wire_values
estimate_parasitics -global_routing
pnr_repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/grt_congestion_repair.rpt
global_connect
check_supply_pins
estimate_parasitics -global_routing
report_stage grt

# ASAP7's technology LEF has no antenna rules, so this repair and the check
# after detailed routing are expected to find nothing.
repair_antennas
check_antennas -report_file $::env(FLOW_REPORTS)/grt_antennas.rpt

# Detailed route
detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt -verbose 1
check_route_report $::env(FLOW_REPORTS)/route_drc.rpt
if {[check_antennas -report_file $::env(FLOW_REPORTS)/route_antennas.rpt]} {
    error "antenna violations after detailed routing"
}

# Extraction drops the router's patches, so the database is written first.
write_db $::env(FLOW_OUT)
extract_for_timing [file rootname $::env(FLOW_OUT)].spef
report_stage route
