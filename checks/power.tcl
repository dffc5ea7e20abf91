# Standard-cell power of a placed DEF at SS, one report a simulation window

source flow/common/load.tcl

# Libraries
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {RVT LVT SLVT} {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
set macros $::env(POWER_MACROS)
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
foreach file [liberty_files SS {RVT LVT SLVT} $macros] {
    read_liberty $file
}
foreach {lef lib} $::env(POWER_ABSTRACTS) {
    read_lef $lef
    read_liberty $lib
}

# Design
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_wire_values
estimate_parasitics -placement

# The ideal clocks of the constraints would give every clock pin full-rate
# activity, even behind a closed gate. Delete them, so the clock ports and
# the gate outputs take their simulated activity like any other signal.
delete_clock [all_clocks]

# Activity files hold transitions per second; the commands take them per
# library time unit.
set time_unit [sta::time_ui_sta 1.0]
set previous {}
foreach {label file} $::env(POWER_RUNS) {
    foreach {kind name} $previous {
        if {$kind eq "port"} {
            unset_power_activity -input_ports [get_ports $name]
        } else {
            unset_power_activity -pins [get_pins $name]
        }
    }
    set previous {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 4} {
            error "$file: unparsed line $line"
        }
        lassign $line kind name density duty
        set density [expr {$density * $time_unit}]
        if {$kind eq "port"} {
            set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
        } elseif {$kind eq "pin"} {
            set_power_activity -pins [get_pins $name] -density $density -duty $duty
        } else {
            error "$file: unknown kind $kind"
        }
        lappend previous $kind $name
    }
    close $stream

    report_power -format json -digits 6 > $::env(POWER_OUT)/$label.json
    report_activity_annotation > $::env(POWER_OUT)/$label.annotation
    puts "$label: [expr {[llength $previous] / 2}] pins and ports set"
}
