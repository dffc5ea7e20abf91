# Power of the flat top with eight tiles at SS, one report a simulation window

source checks/flat_load.tcl

set tiles [load_flat slow]
check_annotation
read_mode $::env(GATE_POWER_SDC)
set out $::env(GATE_POWER_OUT)
set scene [sta::cmd_scene]

# Groups
#
# The groups are report_power's: macros first, then every cell whose outputs
# all lie on the propagated clock network (buffers, inverters and clock
# gates of the tree), then registers, and the rest is combinational.
set macros $::env(FLAT_MACROS)
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc on_clock_network {inst} {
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

set instances {}
set macro_list [open $out/macros.txt w]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set master [get_name [$inst liberty_cell]]
    set level top
    if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
        set level $tile
    }
    if {$master in $macros} {
        set group macro
        puts $macro_list "macro $name $master"
    } elseif {[on_clock_network $inst]} {
        set group clock
    } elseif {[dict exists $registers $name]} {
        set group register
    } else {
        set group combinational
    }
    lappend instances $inst $level $group
}
close $macro_list
puts "groups: [expr {[llength $instances] / 3}] leaf instances, [dict size $registers] registers"

# Reports
#
# Each activity file replaces the one before only where it names a pin, so
# every file must name as many pins as the first.
set first_count ""
foreach {run saif} $::env(GATE_POWER_RUNS) {
    with_output_to_variable message {read_saif -scope $::env(GATE_POWER_SCOPE) $saif}
    if {![regexp {Annotated (\d+) pin activities} $message -> annotated]} {
        fail "$run: unparsed reply of read_saif '[string trim $message]'"
    }
    if {$first_count eq ""} {
        set first_count $annotated
    } elseif {$annotated != $first_count} {
        fail "$run: $annotated pins in the activity file, $first_count in the first"
    }

    with_output_to_variable annotation {report_activity_annotation}
    set counts {}
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\w[\w ]*?)\s+(\d+)\s*$} $line -> origin count]} {
            dict set counts $origin $count
        } elseif {[string trim $line] ne ""} {
            fail "$run: unparsed annotation line '$line'"
        }
    }
    set pins 0
    dict for {origin count} $counts {
        incr pins $count
    }
    set missing [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
    if {$pins == 0 || $missing > $::env(GATE_POWER_UNANNOTATED) * $pins} {
        fail "$run: $missing of $pins pins unannotated"
    }

    set sums {}
    foreach {inst level group} $instances {
        lassign [sta::instance_power $inst $scene] internal switching leakage
        set key [list $level $group]
        if {[dict exists $sums $key]} {
            lassign [dict get $sums $key] a b c
            dict set sums $key [list [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $leakage}]]
        } else {
            dict set sums $key [list $internal $switching $leakage]
        }
    }

    # The sums must come back to the timer's own totals by group.
    lassign [sta::design_power $scene] \
        total_internal total_switching total_leakage total \
        seq_internal seq_switching seq_leakage seq \
        comb_internal comb_switching comb_leakage comb \
        clock_internal clock_switching clock_leakage clock \
        macro_internal macro_switching macro_leakage macro
    set own [dict create register 0.0 combinational 0.0 clock 0.0 macro 0.0]
    dict for {key values} $sums {
        lassign $values a b c
        dict set own [lindex $key 1] [expr {[dict get $own [lindex $key 1]] + $a + $b + $c}]
    }
    foreach {group theirs} [list register $seq combinational $comb clock $clock macro $macro] {
        set ours [dict get $own $group]
        if {abs($ours - $theirs) > 1e-4 * max($total, 1e-12)} {
            fail "$run: $group sums to $ours W, the timer's total is $theirs W"
        }
    }

    set stream [open $out/$run.levels.new w]
    puts $stream "# level group internal_w switching_w leakage_w, $run, pins [join $counts]"
    dict for {key values} $sums {
        puts $stream "power $key $values"
    }
    close $stream
    file rename -force $out/$run.levels.new $out/$run.levels
    report_power -digits 4 > $out/$run.rpt
    puts "$run: [format %.3f [expr {1e3 * ($total - $macro)}]] mW of standard cells, $missing of $pins pins unannotated"
}
