# Tile global placement, timing driven

source flow/common/load.tcl
source flow/tile/settings.tcl
open_stage

set_dont_use $dont_use_cells

global_placement -timing_driven -density $placement_density
global_connect

estimate_parasitics -placement
report_to gpl_timing.rpt {
    report_wns
    report_tns
}
write_db $::env(FLOW_OUT)
