# Flat timing of the tile interface: the top and every tile copy from the
# sign-off runs' netlists and parasitics, timed as one design
#
# The sign-off times the top by the tile's Liberty view. This run checks
# that view's balance where it matters, from the spine's branch registers to
# the registers inside each tile that capture them, and from the tiles'
# output registers to the dq_* ports.

source flow/top/setup.tcl
source flow/top/report.tcl

set top_run $::env(FLAT_TOP_RUN)
set tile_run $::env(FLAT_TILE_RUN)

load_libraries $top_vts {fakeram_256x128 fakeram_256x64}
read_verilog $tile_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design -hier minotaur_dg

set tiles {}
foreach cell [get_cells u_tile_*] {
    # the hierarchical link gives each copy a module name of its own
    if {[string match minotaur_tile* [get_property $cell ref_name]]} {
        lappend tiles [get_full_name $cell]
    }
}
set tiles [lsort -dictionary $tiles]
# Parasitics go in ahead of the constraints, because with the constraints
# read first the reader found no instance inside the first tile. A load
# that the constraints then set is timed wrongly until the top's parasitics
# are read again.
foreach {corner tag} {slow SS fast FF} {
    foreach tile $tiles {
        read_spef -corner $corner -path $tile $tile_run/parasitics/$tag.spef
    }
    read_spef -corner $corner $top_run/parasitics/$tag.spef
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach {corner tag} {slow SS fast FF} {
    read_spef -corner $corner $top_run/parasitics/$tag.spef
}

proc capture_clock_pins {pins} {
    set found {}
    foreach cell [get_fanout -from $pins -endpoints_only -only_cells -flat] {
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $found]
}

proc launch_clock_pins {pins} {
    set found {}
    foreach cell [get_fanin -to $pins -startpoints_only -only_cells -flat] {
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $found]
}

proc interface_slack {kind corner args} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set report [open $reports_dir/flat_interface.rpt w]
puts $report "Tile interface in flat terms, ps. Arrivals are means, midway between early and late."
puts $report [format "%-9s %-5s %9s %9s %7s %9s %9s %9s %9s" tile corner branch tile_in skew in_setup in_hold dq_setup dq_hold]
foreach tile $tiles {
    set inputs {}
    foreach pin [get_pins -filter "direction == input" $tile/*] {
        if {![string match */clk [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -filter "direction == output" $tile/dq_*]
    set branch_pins [launch_clock_pins $inputs]
    set tile_pins [capture_clock_pins $inputs]
    foreach corner {slow fast} {
        set branch [expr {[tcl::mathop::+ {*}[clock_arrivals clk $corner $branch_pins]] / [llength $branch_pins]}]
        set inside [expr {[tcl::mathop::+ {*}[clock_arrivals clk $corner $tile_pins]] / [llength $tile_pins]}]
        puts $report [format "%-9s %-5s %9.1f %9.1f %7.1f %9s %9s %9s %9s" $tile $corner $branch $inside \
            [expr {$inside - $branch}] \
            [interface_slack max $corner -through $inputs] [interface_slack min $corner -through $inputs] \
            [interface_slack max $corner -through $outputs] [interface_slack min $corner -through $outputs]]
    }
}
close $report
puts [exec cat $reports_dir/flat_interface.rpt]
