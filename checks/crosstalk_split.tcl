# Worst paths of the classes that miss the crosstalk bound, timed stage by
# stage under one reading of the parasitics. The level, mode, corner and
# reading are set as in checks/crosstalk.tcl. The bound's session picks the
# paths and writes them to XT_SPLIT_PATHS; the sign-off session waits for
# that file and times exactly the same paths, start, end and every pin
# between.

source checks/flat_load.tcl

set level $::env(XT_LEVEL)
set mode $::env(XT_MODE)
set corner $::env(XT_CORNER)
set reading $::env(XT_READING)
set role $::env(XT_SPLIT_ROLE)
set path_file $::env(XT_SPLIT_PATHS)

# Start the wait timer before the load, so that a failed bound session
# cannot hold this one past the driver's limit.
set started [clock seconds]

# Parasitics, libraries and netlists as checks/crosstalk.tcl reads them
proc read_parasitics {spef} {
    global reading
    if {$reading eq "bound"} {
        read_spef -max -keep_capacitive_coupling -coupling_reduction_factor $::env(XT_LATE_FACTOR) [need_file $spef]
        read_spef -min -keep_capacitive_coupling -coupling_reduction_factor $::env(XT_EARLY_FACTOR) [need_file $spef]
    } elseif {$reading eq "signoff"} {
        read_spef [need_file $spef]
    } else {
        fail "unknown reading $reading"
    }
}

set tag [dict get {slow SS fast FF} $corner]
set macros {}
if {$level ne "tile"} {
    set macros $::env(XT_MACROS)
}
foreach file [liberty_files $tag $::env(XT_VT) $macros] {
    read_liberty [need_file $file]
}

switch $level {
    tile {
        read_verilog [need_file $::env(XT_TILE_NETLIST)]
        link_design $::env(XT_TILE)
        read_parasitics $::env(XT_TILE_SPEF)
    }
    top {
        read_liberty [need_file $::env(XT_TILE_LIB)]
        read_verilog [need_file $::env(XT_TOP_NETLIST)]
        link_design $::env(XT_TOP)
        read_parasitics $::env(XT_TOP_SPEF)
    }
    flat {
        read_verilog [need_file $::env(XT_TILE_NETLIST)]
        read_verilog [need_file $::env(XT_TOP_NETLIST)]
        link_design $::env(XT_TOP)
        read_parasitics $::env(XT_FLAT_SPEF)
    }
    default {
        fail "unknown level $level"
    }
}
read_mode [need_file $::env(XT_SDC)]

set tiles {}
foreach cell [get_cells -quiet -filter "ref_name == $::env(XT_TILE)" *] {
    lappend tiles [get_full_name $cell]
}

# Class pools, as checks/crosstalk.tcl names them
proc pool {kind side} {
    global tiles
    switch $kind {
        reg {
            return [expr {$side eq "from" ? [all_registers -clock_pins] : [all_registers -data_pins]}]
        }
        port {
            return [expr {$side eq "from" ? [all_inputs] : [all_outputs]}]
        }
        macro {
            set found {}
            foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
                if {$side eq "from"} {
                    lappend found {*}[get_pins [get_full_name $cell]/clk]
                } else {
                    lappend found {*}[get_pins -filter "direction == input" [get_full_name $cell]/*]
                }
            }
            return $found
        }
        tile {
            set found {}
            foreach tile $tiles {
                if {$side eq "from"} {
                    lappend found {*}[get_pins $tile/clk]
                } else {
                    lappend found {*}[get_pins -filter "direction == input" $tile/*]
                }
            }
            return $found
        }
    }
    fail "unknown pool $kind"
}

proc points {spec side} {
    global pool_cache
    set found {}
    foreach {kind patterns} $spec {
        if {![info exists pool_cache($kind,$side)]} {
            set objects [pool $kind $side]
            set pool_cache($kind,$side) [list $objects [lmap object $objects {get_full_name $object}]]
        }
        lassign $pool_cache($kind,$side) objects names
        set picked {}
        foreach pattern $patterns {
            foreach index [lsearch -all -glob $names $pattern] {
                dict set picked $index 1
            }
        }
        foreach index [lsort -integer [dict keys $picked]] {
            lappend found [lindex $objects $index]
        }
    }
    return $found
}

set head_regs {u_spine.g_slice* u_spine.g_side* u_spine.head_*}
set branch_regs {u_spine.g_branch*}
switch $level {
    tile {
        set classes {
            inputs_to_registers {port *} {reg *}
            registers_to_registers {reg *} {reg *}
            registers_to_dq_outputs {reg *} {port {dq_data* dq_cmp_en* dq_valid}}
            registers_to_outputs {reg *} {port *}
        }
    }
    top {
        set classes [list \
            pg_inputs {port pg_*} {reg * tile *} \
            table_words {reg u_table_reader.*} {reg u_spine.*} \
            spine_head_to_branch [list reg $head_regs] [list reg $branch_regs] \
            branch_to_tile [list reg $branch_regs] {tile *} \
            tile_to_branch {tile *} [list reg $branch_regs] \
            dq_outputs {tile * reg *} {port {dq_data* dq_cmp_en* dq_valid}} \
            into_srams {reg * port *} {macro *} \
            from_srams {macro *} {reg *} \
            top_other {reg * port * macro * tile *} {reg * port * macro * tile *}]
    }
    flat {
        set classes [list \
            pg_inputs {port pg_*} {reg *} \
            table_words {reg u_table_reader.*} {reg u_spine.*} \
            spine_head_to_branch [list reg $head_regs] [list reg $branch_regs] \
            branch_to_tile [list reg $branch_regs] {reg u_tile_*} \
            tile_to_branch {reg u_tile_*} [list reg $branch_regs] \
            dq_outputs {reg u_tile_*} {port {dq_data* dq_cmp_en* dq_valid}} \
            into_srams {reg * port *} {macro *} \
            from_srams {macro *} {reg *} \
            tile_internals {reg u_tile_*} {reg u_tile_*}]
    }
}

proc pin_or_port {name} {
    set found [get_pins -quiet $name]
    if {![llength $found]} {
        set found [get_ports -quiet $name]
    }
    if {![llength $found]} {
        fail "no pin or port $name"
    }
    return $found
}

# Pick the paths under the bound
#
# A pick is the N worst paths of a class by distinct endpoint, each kept as
# its start, its end and the pins between them, so that the other reading
# can name the same path with -through.
if {$role eq "pick"} {
    set picks {}
    foreach {class check} $::env(XT_SPLIT_CLASSES) {
        set spec [lsearch -exact -inline -all -index 0 [lmap {name from to} $classes {list $name $from $to}] $class]
        if {![llength $spec]} {
            fail "unknown class $class at $level"
        }
        lassign [lindex $spec 0] name from_spec to_spec
        set side [dict get {setup max hold min} $check]
        set found [find_timing_paths -path_delay $side -from [points $from_spec from] -to [points $to_spec to] \
            -group_path_count $::env(XT_SPLIT_COUNT) -endpoint_path_count 1 -sort_by_slack]
        if {![llength $found]} {
            fail "class $class $check has no path"
        }
        set index 0
        foreach path [lrange $found 0 [expr {$::env(XT_SPLIT_COUNT) - 1}]] {
            set pins {}
            foreach point [get_property $path points] {
                lappend pins [get_full_name [get_property $point pin]]
            }
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            # the pins after the startpoint and before the endpoint
            set first [lsearch -exact $pins $start]
            if {$first < 0 || [lindex $pins end] ne $end} {
                fail "path $class $check $index: $start and $end are not the ends of its points"
            }
            set through [lrange $pins [expr {$first + 1}] end-1]
            lappend picks [list $class $check $index $start $end $through]
            incr index
        }
    }
    set stream [open $path_file.part w]
    foreach pick $picks {
        puts $stream $pick
    }
    close $stream
    file rename -force $path_file.part $path_file
} elseif {$role eq "time"} {
    while {![file exists $path_file]} {
        if {[clock seconds] - $started > $::env(XT_SPLIT_WAIT)} {
            fail "no path list $path_file after $::env(XT_SPLIT_WAIT) s"
        }
        after 10000
    }
} else {
    fail "unknown role $role"
}

# Time each path
set stream [open $path_file]
set picks [split [string trim [read $stream]] \n]
close $stream
set timed 0
foreach pick $picks {
    lassign $pick class check index start end through
    set side [dict get {setup max hold min} $check]
    set options [list -from [pin_or_port $start] -to [pin_or_port $end]]
    foreach pin $through {
        lappend options -through [pin_or_port $pin]
    }
    puts "\nsplitpath $class $check $index $start $end"
    report_checks -path_delay $side {*}$options -format full_clock_expanded \
        -fields {cap slew net input_pins} -digits 3
    puts "endsplit"
    incr timed
}

puts "\nsummary level $level mode $mode corner $corner reading $reading role $role paths $timed"
