# Slew at every pin of the clock trees of the flat top, against the limits
# that the constraints set with set_max_transition -clock_path, in one mode
# at one corner
#
# The timer's own slew check left a -clock_path limit unapplied in a trial
# on a small netlist (only the design-wide limit showed), so the limits are
# caught as the constraints set them and the pins are measured here.

source checks/flat_load.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tiles [load_flat $corner]
check_annotation

set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
        lappend ::clock_limits [list $value [lindex $args end]]
    }
    sdc_set_max_transition {*}$args
}
read_mode $::env(FLAT_SDC)
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# Clock tree pins
#
# Each clock's tree is what its sources fan out to while the timer still
# counts a pin as clock: buffers, inverters, gates, muxes and the
# registers' clock pins.
proc tree_pins {clock} {
    set pins {}
    foreach source [get_property $clock sources] {
        foreach pin [get_fanout -from $source -flat] {
            if {[sta::is_clock $pin]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc worst_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

set measured 0
set over {}
set worst 0.0
set worst_pin ""
foreach limit $clock_limits {
    lassign $limit value clocks
    foreach clock $clocks {
        set pins [tree_pins $clock]
        if {![llength $pins]} {
            fail "clock [get_name $clock] reaches no pin"
        }
        foreach pin $pins {
            set slew [worst_slew $pin]
            incr measured
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $value} {
                lappend over [list $slew $value [get_full_name $pin] [get_name $clock]]
            }
        }
        puts [format "limit %s %.1f ps over %d pins" [get_name $clock] $value [llength $pins]]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "over %.1f ps against %.1f ps at %s (%s)" {*}$entry]
}
puts [format "summary mode %s corner %s limits %d pins %d over %d worst %.1f at %s" $mode $corner \
    [llength $clock_limits] $measured [llength $over] $worst $worst_pin]
