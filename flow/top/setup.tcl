# Libraries, tile views and stage databases of the top

source flow/common/load.tcl

set results_dir $::env(TOP_RESULTS)
set reports_dir $::env(TOP_REPORTS)
set tile_views $::env(TOP_TILE_VIEWS)
set top_vts $::env(TOP_VT)
file mkdir $results_dir $reports_dir

proc load_top_libraries {} {
    global tile_views top_vts
    load_libraries $top_vts {fakeram_256x128 fakeram_256x64}
    read_lef $tile_views/minotaur_tile.lef
    read_liberty -corner slow $tile_views/minotaur_tile.slow.lib
    read_liberty -corner fast $tile_views/minotaur_tile.fast.lib
    # DFFHQx4 has no scan twin, and the weak xp cells stay out
    set_dont_use {*DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Top signals route up to M7; M8 and M9 carry power only.
proc open_top_stage {name} {
    global results_dir
    load_top_libraries
    read_db $results_dir/$name.odb
    read_constraints $::env(TOP_SDC)
    set_wire_values
    set_routing_layers -signal M2-M7 -clock M2-M7
}

proc save_top_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
}

proc tile_instances {} {
    set named {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "minotaur_tile"} {
            lappend named [list [$inst getName] $inst]
        }
    }
    set tiles {}
    foreach entry [lsort -dictionary -index 0 $named] {
        lappend tiles [lindex $entry 1]
    }
    return $tiles
}

proc sram_instances {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne "minotaur_tile"} {
            lappend srams $inst
        }
    }
    return $srams
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report_to_file {file command} {
    global reports_dir
    with_output_to_variable text {uplevel #0 $command}
    set stream [open $reports_dir/$file w]
    puts -nonewline $stream $text
    close $stream
    puts -nonewline $text
}

# Nets where a glitch does harm: the inputs of the reset synchronizers and of
# the BIST request and status synchronizers, every net in the fan-in of the
# TAP's registers (tck runs apart from clk), every asynchronous set or reset
# pin, and the trees of scan_en and test_mode, which case analysis holds and
# no timing window bounds. Every other net runs between registers of one
# clock, or of clocks generated from it.
proc glitch_sensitive_nets {} {
    set block [ord::get_db_block]
    set modules {u_core_reset.* u_axi_reset.* u_bist_request_sync.* u_bist_status_sync.*}
    set nets {}
    foreach inst [$block getInsts] {
        set sensitive 0
        foreach pattern $modules {
            if {[string match $pattern [$inst getName]]} {
                set sensitive 1
            }
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin eq "CLK" || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {$sensitive || $pin in {SETN RESETN}} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }

    # TAP cones, up to their start points
    set tap_inputs [get_pins -of_objects [get_cells u_tap.*] -filter "direction == input"]
    foreach pin [get_fanin -to $tap_inputs -flat -pin_levels 1000] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }

    # Trees of the held test ports, through their buffers
    set pending {}
    foreach port {scan_en test_mode} {
        lappend pending [$block findNet $port]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return [dict values $nets]
}
