# Timing view of the top at one corner, its clock arrivals, and the abstract at SS

source flow/common/load.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set spef $::env(HANDOFF_SPEF)

# One corner a session, so that each view keeps its own clock-to-output delays
foreach file [liberty_files $corner $::env(HANDOFF_VT) {fakeram_256x128 fakeram_256x64}] {
    read_liberty $file
}
read_liberty $::env(HANDOFF_TILE_LIB)
read_db $::env(HANDOFF_DB)
read_spef $spef

# The clock ports get no driving cell here. Its delay would go into every arc
# of the view, while the chip drives the clocks from its own tree.
set clock_ports {clk axi_clk tck}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $::clock_ports} {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The port loads came after the parasitics, and the timer takes them only
# with a new read.
read_spef $spef

# Clock arrivals from the ports, midway between early and late
proc arrivals {clock pins} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        error "no rising arrival of $clock found"
    }
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%4d pins, mean %6.1f, min %6.1f, max %6.1f" [llength $times] $mean [lindex $sorted 0] [lindex $sorted end]]
}

set report [open $::env(HANDOFF_CLOCKS) w]
puts $report "clock arrivals at $corner from the ports without a driving cell, ps"
foreach clock {clk axi_clk} {
    set registers {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend registers $pin
        }
    }
    puts $report [format "  %-8s registers   %s" $clock [arrivals $clock $registers]]
}
puts $report [format "  %-8s tile pins   %s" clk [arrivals clk [get_pins u_tile_*/clk]]]
close $report

write_timing_model -library_name minotaur_dg_$corner -cell_name minotaur_dg $out/minotaur_dg_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/minotaur_dg.lef
}
