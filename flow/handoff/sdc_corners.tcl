# Every corner's constraints of one mode read back in one session, a timing mode each

source flow/common/load.tcl
source flow/handoff/session.tcl

set corners $::env(HANDOFF_CORNERS)
set mode $::env(HANDOFF_MODE)

# The SRAMs' typical view serves every corner, so it is read once
set libraries {}
foreach corner $corners {
    dict set libraries $corner [corner_libraries $corner]
}
foreach file [lsort -unique [concat {*}[dict values $libraries]]] {
    read_liberty $file
}
read_db $::env(HANDOFF_DB)

# Files read after a corner's own, as CORNER:FILE
set extra {}
if {[info exists ::env(HANDOFF_SDC_ADD)]} {
    foreach item $::env(HANDOFF_SDC_ADD) {
        if {![regexp {^([A-Z]+):(.+)$} $item -> corner file] || $corner ni $corners} {
            error "HANDOFF_SDC_ADD: $item is not CORNER:FILE for one of $corners"
        }
        dict lappend extra $corner $file
    }
}

# Each corner's file goes into a mode of its own, since a port's delays cannot
# differ by corner within one mode. The parasitics are read after the
# constraints, so that the timer takes the port loads.
foreach corner $corners {
    set_mode ${mode}_$corner
    set files [list [string map [list %s $corner] $::env(HANDOFF_SDC)]]
    if {[dict exists $extra $corner]} {
        lappend files {*}[dict get $extra $corner]
    }
    foreach sdc $files {
        read_constraints $sdc
        puts "constraints of $corner: $sdc"
    }
    read_spef -name $corner [string map [list %s $corner] $::env(HANDOFF_SPEF)]
}
foreach corner $corners {
    define_scene $corner -mode ${mode}_$corner -liberty [dict get $libraries $corner] -spef $corner
}

# Each corner must time as in the session that wrote its file
set tolerance 0.01
set failed {}
foreach corner $corners {
    set line [slack_line $corner [list -scene $corner]]
    puts $line
    set figures [regexp -all -inline {\-?[0-9]+\.[0-9]+} [string range $line [string first : $line] end]]
    if {![regexp -line "^worst slack at $corner: .*\$" $::env(HANDOFF_SLACK) written]} {
        lappend failed "no slack of $corner from the session that wrote its file"
        continue
    }
    set written_figures [regexp -all -inline {\-?[0-9]+\.[0-9]+} [string range $written [string first : $written] end]]
    if {[llength $written_figures] != [llength $figures]} {
        lappend failed "unparsed slack of $corner from the session that wrote its file: $written"
        continue
    }
    foreach now $figures then $written_figures {
        if {abs($now - $then) > $tolerance} {
            lappend failed "$corner times differently from the session that wrote its file: $line, against $written"
            break
        }
    }
}
if {[llength $failed]} {
    error [join $failed "\n"]
}
puts "every corner times as its own session"

# The dq_* outputs, for the integration notes
foreach corner $corners {
    set selection [list -scene $corner -to [get_ports dq_*]]
    puts [format "dq_* outputs at %s: setup %.3f ps, hold %.3f ps" $corner [worst_of max $selection] [worst_of min $selection]]
}
