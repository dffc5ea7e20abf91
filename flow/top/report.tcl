# Timing, clock and size reports of the top's stages after placement

proc report_stage {name} {
    report_to_file ${name}_timing.rpt {
        puts "setup (worst over the corners)"
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        puts "hold (worst over the corners)"
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
        report_checks -path_delay max -scenes slow -group_path_count 8 -format end
        report_checks -path_delay min -scenes fast -group_path_count 8 -format end
        report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
    }
    report_to_file ${name}_clocks.rpt {
        report_clock_arrivals
        report_clock_skew -setup -digits 1
        report_clock_skew -hold -digits 1
    }
    report_to_file ${name}_area.rpt {
        report_design_area
        report_cell_usage
    }
}

# Mean, earliest and latest clock arrival at the top's own registers of each
# clock and corner, with the tile clock pins and the SRAM clock pins beside
# them. Arrivals are midway between early and late.
proc clock_arrivals {clock corner pins} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set head "([get_name [get_clocks $clock]] ^) r "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend found [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc summary {values} {
    if {![llength $values]} {
        return "none"
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%4d pins, mean %6.1f, min %6.1f, max %6.1f" [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]]
}

proc own_register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc report_clock_arrivals {} {
    set tile_pins {}
    foreach tile [tile_instances] {
        lappend tile_pins [get_pins [$tile getName]/clk]
    }
    set sram_pins {}
    foreach sram [sram_instances] {
        lappend sram_pins [get_pins [$sram getName]/clk]
    }
    foreach corner {slow fast} {
        puts "clock arrivals at $corner, ps"
        foreach clock {clk axi_clk tck} {
            puts [format "  %-8s registers   %s" $clock [summary [clock_arrivals $clock $corner [own_register_clock_pins $clock]]]]
        }
        puts [format "  %-8s tile pins   %s" clk [summary [clock_arrivals clk $corner $tile_pins]]]
        puts [format "  %-8s SRAM pins   %s" clk [summary [clock_arrivals clk $corner $sram_pins]]]
    }
    report_clock_depths
}

# Stages from each clock port to its registers and tile pins: buffers,
# inverters and clock gates on the way
proc report_clock_depths {} {
    set block [ord::get_db_block]
    foreach port {clk axi_clk tck} {
        set depths {}
        set tile_depths {}
        set pending [list [list [[$block findBTerm $port] getNet] 0]]
        while {[llength $pending]} {
            lassign [lindex $pending 0] net depth
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set name [$master getName]
                if {[regexp {^(BUF|INV|HB)} $name]} {
                    lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
                } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
                } elseif {[$master isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
                    lappend tile_depths $depth
                } elseif {[$master isSequential]} {
                    lappend depths $depth
                }
            }
        }
        if {[llength $depths]} {
            puts [format "  %-8s stages to the registers %d to %d, to the block clock pins %s" $port \
                [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
                [expr {[llength $tile_depths] ? "[tcl::mathfunc::min {*}$tile_depths] to [tcl::mathfunc::max {*}$tile_depths]" : "none"}]]
        }
    }
}

# The timer takes extracted parasitics only through a SPEF file.
proc extract_for_timing {spef} {
    global platform_dir
    set_cut_resistances
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
