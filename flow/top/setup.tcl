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
