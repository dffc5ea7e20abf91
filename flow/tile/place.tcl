# Tile repair and detailed placement

source flow/common/load.tcl
source flow/tile/settings.tcl
open_stage

set_dont_use $dont_use_cells
estimate_parasitics -placement

# Every switching port gets a buffer of its own, so that the top sees one
# pin load and the outputs do not hang the top's wire on a register.
# buffer_ports leaves out scan_en, which case analysis holds.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_port

# scan_en is held by case analysis, which keeps its net out of repair; the
# constant is lifted for repair_design alone so that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair takes a port buffer out where it counts it as a plain
# repeater, so from here on every port net keeps the loads it has.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_pin} continue
    $net setDoNotTouch 1
}

repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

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

# cell count and threshold mix
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr counts $vt }
}
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
report_to place_summary.rpt {
    puts [format "cells %d without taps; RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
        [expr {100.0 * [dict get $counts SL] / $cells}]]
    puts "scan_en port drives $scan_enable_loads pins"
    puts "utilization [format %.1f [expr {100.0 * [rsz::utilization]}]]%"
}

# Static drop with every net toggling at the given rate, a load above the
# full-load workload, fed from the M6 supply pins.
set_power_activity -input -activity $toggle_rate
set_power_activity -global -activity $toggle_rate
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
report_to place_ir.rpt {
    report_power -corner slow
    analyze_power_grid -net VDD -corner slow
    analyze_power_grid -net VSS -corner slow
}

write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF_OUT)
