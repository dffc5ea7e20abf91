# Top repair and detailed placement, with the placed top's reports

source flow/top/setup.tcl
source $::env(PNR_HOOKS)

open_top_stage 5_stitch
set block [ord::get_db_block]

# Reset synchronizers
#
# Each synchronizer's first stage, its tie cells and the cells between its
# output and the second stage's D are put on the second stage before repair
# and legalized beside it. Left where global placement put them, the core
# synchronizer's stages were 58 um apart, and on the D net of its second
# stage (47 um of M3 through a repeater) a neighbour could couple a pulse
# of 68% of the supply (runs/xtalk-06.rst).
proc sync_stage {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no register $prefix*"
}
foreach sync {u_core_reset u_axi_reset} {
    set first [sync_stage $sync.first_stage]
    set second [sync_stage $sync.second_stage]
    lassign [$second getLocation] x y
    set moved [list $first]
    set net [[$second findITerm D] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            break
        }
        lappend moved $driver
        set net [[$driver findITerm A] getNet]
    }
    foreach iterm [$first getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
                    lappend moved [$other getInst]
                }
            }
        }
    }
    foreach inst $moved {
        $inst setLocation $x $y
    }
    puts "[llength $moved] cells of $sync put beside [$second getName]"
}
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
