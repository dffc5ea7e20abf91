# Top ECO on the routed and filled database: clock delays set again on the
# extracted wires, then the last setup, hold and limit misses

source flow/top/setup.tcl
source flow/top/report.tcl
source flow/top/balance.tcl

set ::clock_tree_built 1
open_top_stage 9_finish
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# The port budgets follow the extracted clock arrivals, and a load that the
# constraints set after the parasitics were read is timed wrongly until
# they are read again.
extract_for_timing $results_dir/eco_before.spef
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $results_dir/eco_before.spef
report_stage eco_before

# Cells as they stand, so that the nets of new, resized and moved ones can
# be rerouted
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Clock delays on the extracted wires, where the estimates of the clock tree
# stage were up to 90 ps off for the tile branches
set routed 1
balance_tiles
balance_trunks

# Repair, with a tenth of each slew limit in hand, because two nets that
# met their limits on the extracted wires before the round missed them by
# 10% after it
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
set_dont_use $hold_cells
repair_design -slew_margin 10

# Only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Nets of every cell that is new, resized or moved lose their wires, and
# the router takes them again.
set dirty {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net $removed_delay_nets {
    dict set dirty [$net getName] $net
}
foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $dirty] nets rerouted"

global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/eco_antennas.rpt

# Fill again
unset_dont_use FILLERxp5_ASAP7_75t_R
filler_placement {DECAP* FILLER*}
global_connect
check_supply_pins
check_placement -verbose
detailed_route -check_only -output_drc $reports_dir/final_drc.rpt
check_power_grid -net VDD -error_file $reports_dir/final_VDD.rpt
check_power_grid -net VSS -error_file $reports_dir/final_VSS.rpt

save_top_stage final
write_def $results_dir/final.def
extract_for_timing $results_dir/final.spef
report_stage final
