# Power of every own cell of the top, one file a window, for power_breakdown.py

source checks/flat_load.tcl

set work $::env(GATE_POWER_OUT)
set out $::env(POWER_BREAKDOWN_OUT)
need_file $work/levels.done
foreach {run saif} $::env(GATE_POWER_RUNS) {
    need_file $saif
    need_file $work/$run.levels
}

set tiles [load_flat slow]
check_annotation
read_mode $::env(GATE_POWER_SDC)
set scene [sta::cmd_scene]

# Clock network
#
# A cell belongs to the clock network when every output it has lies on a
# propagated clock, as in the level report.
proc drives_clock_only {inst} {
    set iterator [$inst pin_iterator]
    set outputs 0
    set clock 1
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_driver]} {
            incr outputs
            if {![sta::is_clock $pin]} {
                set clock 0
            }
        }
    }
    $iterator finish
    return [expr {$outputs > 0 && $clock}]
}

# Cells on the dq wires
#
# From every dq_* port back to the tile's output pin, through each cell of
# one input. The first cell of more inputs still counts, since its output
# drives the wire, and the walk stops there.
set dq {}
foreach port [get_ports dq_*] {
    set net [get_nets -of_objects $port]
    while {1} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1 || [[lindex $drivers 0] is_hierarchical]} {
            break
        }
        set inst [[lindex $drivers 0] instance]
        dict set dq [get_full_name $inst] 1
        set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
        if {[llength $inputs] != 1} {
            break
        }
        set net [get_nets -of_objects [lindex $inputs 0]]
    }
}
puts "dq wires: [llength [get_ports dq_*]] ports, [dict size $dq] cells"
if {![dict size $dq]} {
    fail "no cell drives a dq_* port"
}

# Own cells
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set macros $::env(FLAT_MACROS)
set own {}
set tile_cells {}
set stream [open $out/cells.new w]
puts $stream "# name master clock register dq macro"
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
        dict lappend tile_cells $tile $inst
        continue
    }
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
        fail "$name has no timing model, so no power figure"
    }
    if {[regexp {\s} $name]} {
        fail "instance name with a blank: '$name'"
    }
    set master [get_name $cell]
    puts $stream [format "%s %s %d %d %d %d" $name $master [drives_clock_only $inst] \
        [dict exists $registers $name] [dict exists $dq $name] [expr {$master in $macros}]]
    lappend own $inst $name
}
close $stream
file rename -force $out/cells.new $out/cells.txt
if {[lsort [dict keys $tile_cells]] ne $tiles} {
    fail "leaf cells found under [lsort [dict keys $tile_cells]], expected $tiles"
}
puts "own cells: [expr {[llength $own] / 2}]"

# Windows
#
# read_saif replaces activity only where the file names a pin, so the pins
# annotated by origin must be those of the level report.
proc is_power {value} {
    return [expr {[string is double -strict $value] && $value == $value && $value >= 0}]
}

foreach {run saif} $::env(GATE_POWER_RUNS) {
    set stream [open $work/$run.levels]
    set header [gets $stream]
    close $stream
    if {![regexp {, pins (.+)$} $header -> expected]} {
        fail "$work/$run.levels: no pin counts in '$header'"
    }
    read_saif -scope $::env(GATE_POWER_SCOPE) $saif
    with_output_to_variable annotation {report_activity_annotation}
    set counts {}
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\w[\w ]*?)\s+(\d+)\s*$} $line -> origin count]} {
            lappend counts $origin $count
        }
    }
    if {$counts ne $expected} {
        fail "$run: pins annotated '$counts', the level report has '$expected'"
    }

    set stream [open $out/$run.power.new w]
    puts $stream "# name internal_w switching_w leakage_w, $run"
    foreach {inst name} $own {
        set figures [lrange [sta::instance_power $inst $scene] 0 2]
        if {[llength $figures] != 3 || ![is_power [lindex $figures 0]] || ![is_power [lindex $figures 1]]
            || ![is_power [lindex $figures 2]]} {
            fail "$run: no power figure for $name ('$figures')"
        }
        puts $stream "cell $name $figures"
    }

    # Tiles as a whole
    foreach tile $tiles {
        set parts {0.0 0.0 0.0}
        foreach inst [dict get $tile_cells $tile] {
            set parts [lmap part $parts figure [lrange [sta::instance_power $inst $scene] 0 2] {
                expr {$part + $figure}
            }]
        }
        puts $stream "tile $tile [llength [dict get $tile_cells $tile]] $parts"
    }
    lassign [sta::design_power $scene] internal switching leakage total
    puts $stream "design $internal $switching $leakage"
    close $stream
    file rename -force $out/$run.power.new $out/$run.power
    puts "$run: [format %.3f [expr {1e3 * $total}]] mW in the design, pins $counts"
}
