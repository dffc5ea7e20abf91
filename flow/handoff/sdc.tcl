# Constraints of one mode at one corner, written out flat for the final netlist

source flow/common/load.tcl
source flow/handoff/session.tcl

# One corner a session, as in sign-off, so that every port budget counts from
# the register nearest this corner's own mean clock arrival
set corner $::env(HANDOFF_CORNER)
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Port budgets as plain delays
#
# Timers disagree on which clock arrival of a reference pin an output check
# takes. Sign-off's timer takes the late arrival for setup and the early one
# for hold, and the router's the other way round, which at FF moved the dq_*
# hold by about 60 ps. Every budget with a reference pin is therefore set
# against the clock edge, with the reference register's latency at this
# corner added on the side that sign-off takes. For inputs both timers take
# the same side.
proc reference_latency {pin clock side} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    return [expr {($side eq "max" ? $late : $early) - $edge}]
}

set references {}

proc budget_delay {command args} {
    set flags {}
    set values {}
    set clock ""
    set pin ""
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock { set clock [lindex $args [incr i]] }
            -reference_pin { set pin [lindex $args [incr i]] }
            -rise - -fall - -max - -min - -add_delay - -clock_fall -
            -source_latency_included - -network_latency_included { lappend flags $word }
            default { lappend values $word }
        }
    }
    if {[llength $values] != 2} {
        error "$command $args: expected a delay and the ports"
    }
    if {$pin eq ""} {
        return [::handoff_$command {*}$args]
    }

    set sides {}
    foreach flag $flags {
        if {$flag in {-max -min}} {
            lappend sides [string range $flag 1 end]
        } elseif {$flag in {-clock_fall -source_latency_included -network_latency_included}} {
            error "$command $args: $flag with a reference pin is not handled"
        }
    }
    if {[llength $sides] != 1 || $clock eq ""} {
        error "$command $args: a reference pin needs -clock and exactly one of -max and -min"
    }
    set side [lindex $sides 0]
    set name [get_name [lindex [get_clocks $clock] 0]]
    set latency [reference_latency $pin $name $side]
    dict set ::references [list [get_full_name $pin] $name $side] [list $pin $latency]

    lassign $values delay ports
    set delay [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
    ::handoff_$command -clock $name {*}$flags $delay $ports
}

# Only while the project's constraints are read
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::handoff_$command
    interp alias {} ::$command {} budget_delay $command
}
set failed [catch {read_constraints $::env(HANDOFF_SDC)} message]
foreach command {set_input_delay set_output_delay} {
    interp alias {} ::$command {}
    rename ::handoff_$command ::$command
}
if {$failed} {
    error $message
}

# The port loads came after the parasitics, and the timer takes them only
# with a new read. The latencies taken while the constraints were read must
# still hold after it.
read_spef $::env(HANDOFF_SPEF)
dict for {key value} $references {
    lassign $key label clock side
    lassign $value pin latency
    set now [reference_latency $pin $clock $side]
    if {abs($now - $latency) > 0.001} {
        error "the $side latency of $clock at $label moved from $latency to $now ps after the constraints were read"
    }
    puts [format "reference of %s at %s, %s: %s, %.3f ps" $clock $corner $side $label $latency]
}

puts [slack_line $corner {}]

# The writer puts this corner's library into every set_driving_cell, which
# the other corners' sessions could not find. The cell name alone serves any.
set sdc $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp $sdc
set stream [open $sdc]
set text [read $stream]
close $stream
regsub -all {(set_driving_cell) -library \S+} $text {\1} text
if {[string first -reference_pin $text] >= 0} {
    error "$sdc still names a reference pin"
}
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
