# Libraries, design and constraints, read the same way by every stage

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

proc liberty_files {corner_tag vts macros} {
    global lib_dir
    set files {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE} {
            # the oldest issue of each library, as in synthesis
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib.gz]] 0]
        }
        lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_*.lib]
    }
    foreach macro $macros {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

proc load_libraries {vts {macros {}}} {
    global lef_dir
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach file [liberty_files $tag $vts $macros] {
            read_liberty -corner $corner $file
        }
    }
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vts {
        set tag [string map {RVT R LVT L SLVT SL} $vt]
        read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $lef_dir/$macro.lef
    }
}

# Every query of the constraints, and every pattern in it, must match
# something, so a name that the netlist lost stops the stage instead of
# leaving a path unconstrained.
proc strict_query {query args} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" in $options} {
        return [::loose_$query {*}$args]
    }
    foreach pattern $patterns {
        if {![llength [::loose_$query -quiet {*}$options [list $pattern]]]} {
            error "$query: $pattern matches nothing"
        }
    }
    set found [::loose_$query {*}$args]
    if {![llength $found]} {
        error "$query $args matches nothing"
    }
    return $found
}

proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        interp alias {} ::$query {} strict_query $query
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        interp alias {} ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "$sdc: $message"
    }
}

proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# The platform's wire values with the capacitance of the layers from lowest
# to highest (M2-M6) scaled, for a repair against the crosstalk bound's late
# view: ground plus twice the coupling
proc set_coupled_wire_values {layers scale} {
    global platform_dir
    set stream [open $platform_dir/setRC.tcl]
    set wire_values [regexp -all -inline -line {^set_layer_rc -layer M(\d) -resistance (\S+) -capacitance (\S+)} [read $stream]]
    close $stream
    lassign [split [string map {M ""} $layers] -] lowest highest
    foreach {line level resistance capacitance} $wire_values {
        if {$level >= $lowest && $level <= $highest} {
            set_layer_rc -layer M$level -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
}

# The technology LEF gives the cuts no resistance, and extraction reads the
# database's, so clock and data paths with many vias came out up to 7 ps
# faster than in sign-off. The cuts take the platform's values (kOhm) here.
proc set_cut_resistances {} {
    global platform_dir
    set stream [open $platform_dir/setRC.tcl]
    set text [read $stream]
    close $stream
    set found 0
    foreach {line layer value} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$value * 1000.0}]
        incr found
    }
    if {!$found} {
        error "no via resistance in $platform_dir/setRC.tcl"
    }
}

# Stops the stage on any endpoint that no constraint reaches.
proc check_constrained {report} {
    # the first timing update prints the library notes, which are not findings
    with_output_to_variable ignored {report_worst_slack -max}
    with_output_to_variable output {check_setup -verbose}
    set output [string trim $output]
    set stream [open $report w]
    puts $stream $output
    close $stream
    if {$output ne ""} {
        error "check_setup found unconstrained or unclocked paths, see $report"
    }
}

# Opens the previous stage's database with its constraints.
proc open_stage {} {
    load_libraries $::env(FLOW_VT)
    read_db $::env(FLOW_IN)
    read_constraints $::env(FLOW_SDC)
    set_wire_values
}

proc report_to {file command} {
    with_output_to_variable text {uplevel #0 $command}
    set stream [open $::env(FLOW_REPORTS)/$file w]
    puts -nonewline $stream $text
    close $stream
    puts -nonewline $text
}

# Stops the stage on a macro that is unplaced, outside the core or on top of
# another one.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isPlaced]} { error "macro [$inst getName] is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] reaches outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    puts "[llength $macros] macros checked"
}

# Stops the stage on a cell whose supply pins are not on VDD and VSS.
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are open, first [lrange $open 0 4]"
    }
}

# Extraction as sign-off makes it, by OpenROAD from a DEF of the design in
# memory (flow/common/extract.tcl). The router's own extractor reads
# coupling differently: on release 1.3's tile the crosstalk bound read
# +6.3 ps of setup from it and -29.7 ps from sign-off's extraction.
proc extract_as_signoff {def spef lefs} {
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_LEFS) $lefs
    exec openroad -no_init -no_splash -exit -threads 4 flow/common/extract.tcl >& [file rootname $spef].log
    if {![file exists $spef]} {
        error "no parasitics in $spef, see [file rootname $spef].log"
    }
}
