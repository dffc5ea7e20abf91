# Top fill, supply connections and checks of the routed database

source flow/top/setup.tcl
source flow/top/report.tcl
source $::env(PNR_HOOKS)

set ::clock_tree_built 1
open_top_stage 8_route
set_propagated_clock [all_clocks]

# Fill
#
# FILLERxp5 is the only one-site filler and the platform keeps every xp
# cell out, so it is freed here, or single sites stay empty.
unset_dont_use FILLERxp5_ASAP7_75t_R
filler_placement {DECAP* FILLER*}
global_connect
check_supply_pins
check_placement -verbose

# The fill goes in after routing, so the router checks it against the wires.
pnr_check_routing $reports_dir/9_finish_drc.rpt
check_antennas -report_file $reports_dir/9_finish_antennas.rpt
check_power_grid -net VDD -error_file $reports_dir/9_finish_VDD.rpt
check_power_grid -net VSS -error_file $reports_dir/9_finish_VSS.rpt

save_top_stage 9_finish
extract_for_timing $results_dir/9_finish.spef
report_stage 9_finish
