# Tile clock tree, then repair against the tree's own latencies

source flow/common/load.tcl
source flow/tile/settings.tcl
source flow/tile/report.tcl
source $::env(PNR_HOOKS)
open_stage

set_dont_use $dont_use_cells

# The platform's clock wire values are those of thin layers, while the tree
# runs on M4 to M6. The estimate takes M5, which the trunk mostly uses.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}[pnr_clock_tree_bounds $clock_max_skew $clock_sink_slew]
global_connect
detailed_placement
report_cts -out_file $::env(FLOW_REPORTS)/cts_tree.rpt

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_before_repair

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
pnr_repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_stage cts

write_db $::env(FLOW_OUT)
