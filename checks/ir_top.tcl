# Static IR drop of the top's final layout at SS, fed at the bumps, for the
# IR pictures

source flow/common/load.tcl

proc need_file {path} {
    if {![file isfile $path]} {
        puts "FAIL missing file $path"
        exit 1
    }
    return $path
}

load_libraries $::env(IR_VT) {fakeram_256x128 fakeram_256x64}
read_lef [need_file $::env(IR_TILE_LEF)]
read_liberty -corner slow [need_file $::env(IR_TILE_SLOW)]
read_liberty -corner fast [need_file $::env(IR_TILE_FAST)]
read_def [need_file $::env(IR_DEF)]
read_constraints [need_file $::env(IR_SDC)]
read_spef [need_file $::env(IR_SPEF)]

# The platform's wire values give M8 and M9 no resistance; these are the
# extraction rules' values, as in the flow's own IR step.
set_wire_values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Full-load powers
#
# The tiles and SRAMs carry no power in their views. Each tile takes 10 mW,
# its full load at SS, and each SRAM the limits' macro_mw. The top's own
# cells are taken at the timer's default activity.
set tile_mw 10.0
set macro_mw {}
set stream [open [need_file $::env(IR_LIMITS)]]
foreach line [split [read $stream] \n] {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master mw]} {
        dict set macro_mw $master $mw
    }
}
close $stream
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "minotaur_tile"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_mw / 1000}] -corner slow
    } elseif {[[$inst getMaster] isBlock]} {
        if {![dict exists $macro_mw $master]} {
            puts "FAIL no macro_mw for $master in $::env(IR_LIMITS)"
            exit 1
        }
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] / 1000}] -corner slow
    }
}

# One source a bump, as wide as its pad
set volts [dict create VDD $::env(IR_SUPPLY) VSS 0.0]
set stream [open [need_file $::env(IR_BUMPS)]]
set sources {}
foreach line [split [read $stream] \n] {
    if {[llength $line] == 4 && ![string match #* $line]} {
        lassign $line net x y size
        dict lappend sources $net "$x, $y, $size, [dict get $volts $net]"
    }
}
close $stream

foreach net {VDD VSS} {
    if {![dict exists $sources $net]} {
        puts "FAIL no $net bump in $::env(IR_BUMPS)"
        exit 1
    }
    set file $::env(IR_OUT)/bumps_$net.csv
    set stream [open $file w]
    puts $stream [join [dict get $sources $net] \n]
    close $stream
    analyze_power_grid -net $net -corner slow -vsrc $file -voltage_file $::env(IR_OUT)/top_$net.csv
}
