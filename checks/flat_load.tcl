# The top's final netlist with the tile's linked into every tile instance,
# one corner a session, with each level's extracted parasitics

source flow/common/load.tcl

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
    return $path
}

# slow is SS with the slow library, fast is FF. ASAP7 has one set of
# extraction rules, so both corners take the same parasitics.
proc load_flat {corner} {
    set tag [dict get {slow SS fast FF} $corner]
    foreach file [liberty_files $tag $::env(FLAT_VT) $::env(FLAT_MACROS)] {
        read_liberty [need_file $file]
    }
    read_verilog [need_file $::env(FLAT_TILE_NETLIST)]
    read_verilog [need_file $::env(FLAT_TOP_NETLIST)]

    # The router's timer links from its own database, which needs the cell
    # views and keeps the tile instances only when linked as a hierarchy.
    if {[info commands read_lef] ne ""} {
        global lef_dir
        read_lef $lef_dir/asap7_tech_1x_201209.lef
        foreach vt $::env(FLAT_VT) {
            read_lef $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
        }
        foreach macro $::env(FLAT_MACROS) {
            read_lef $lef_dir/$macro.lef
        }
        link_design -hier $::env(FLAT_TOP)
    } else {
        link_design $::env(FLAT_TOP)
    }

    set stream [open $::env(FLAT_TOP_NETLIST)]
    set found [regexp -all -inline -line "^\\s*$::env(FLAT_TILE)\\s+(\\S+)" [read $stream]]
    close $stream
    set tiles [lsort -dictionary [lmap {match name} $found {set name}]]
    if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
        fail "[llength $tiles] instances of $::env(FLAT_TILE), expected $::env(FLAT_TILE_COUNT)"
    }
    read_spef [need_file $::env(FLAT_TOP_SPEF)]
    foreach tile $tiles {
        read_spef -path $tile [need_file $::env(FLAT_TILE_SPEF)]
    }
    return $tiles
}

# Mode constraints as sign-off reads them, after the tree is built
proc read_mode {sdc} {
    set ::clock_tree_built 1
    read_constraints [need_file $sdc]
    set_propagated_clock [all_clocks]
    open_clock_gates
}

# The timer passes no rising edge through a clock gate whose SE is held at
# 1, which in shift mode leaves every register behind a gate unclocked. So
# where scan_en holds the gates' SE at 1, the constant is moved from the
# scan_en port to the scan flip-flops' SE pins: the flip-flops still shift,
# and the gates pass the clock as they do on the chip.
proc open_clock_gates {} {
    set held {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set pin [get_pins [get_full_name $cell]/SE]
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held $pin
        }
    }
    if {![llength $held]} {
        return
    }
    set flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
    puts "clock gates: SE held at 1 on [llength $held], moved to the SE pins of [llength $flops] scan flip-flops"
}

# Every net that has a load must carry parasitics, so a SPEF that missed a
# level or an instance stops the run. The report lists each driver with its
# loads indented below it. Outputs left open, such as an adder's unused
# carry, are drivers without loads and are passed over.
proc check_annotation {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "unreadable parasitic annotation report:\n$text"
    }
    set loaded {}
    set driver ""
    foreach line [split $text \n] {
        if {[regexp {^  \S} $line] && $driver ne ""} {
            lappend loaded $driver
            set driver ""
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            set driver $name
        }
    }
    puts "parasitics: $whole drivers unannotated, $partial in part, [llength $loaded] of them with a load"
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded nets without parasitics, first [lrange $loaded 0 4]"
    }
}
