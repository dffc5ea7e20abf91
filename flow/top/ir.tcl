# Static IR drop of the placed top at SS, fed at the bumps

source flow/top/setup.tcl

open_top_stage 6_place
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Full-load powers
#
# The SRAMs take the limits' macro_mw, and each tile 10 mW, its expected
# full load at SS, since its timing view carries no power. The top's own
# cells are timed at the default activity.
set tile_mw 10.0
set limits [open signoff/minotaur_dg.limits.toml]
set macro_mw {}
foreach line [split [read $limits] \n] {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master mw]} {
        dict set macro_mw $master $mw
    }
}
close $limits
foreach tile [tile_instances] {
    set_pdnsim_inst_power -inst [$tile getName] -power [expr {$tile_mw / 1000}] -corner slow
}
foreach sram [sram_instances] {
    set master [[$sram getMaster] getName]
    if {![dict exists $macro_mw $master]} {
        error "no macro_mw for $master in the limits"
    }
    set_pdnsim_inst_power -inst [$sram getName] -power [expr {[dict get $macro_mw $master] / 1000}] -corner slow
}

# One source a bump, as wide as its pad
set volts {VDD 0.63 VSS 0.0}
set bumps [open $reports_dir/bumps.rpt]
set sources {}
foreach line [split [read $bumps] \n] {
    if {[llength $line] == 4 && ![string match #* $line]} {
        lassign $line net x y size
        dict lappend sources $net "$x, $y, $size, [dict get $volts $net]"
    }
}
close $bumps

report_to_file 6_place_ir.rpt {
    report_power -corner slow
    foreach net {VDD VSS} {
        set file $reports_dir/bumps_$net.csv
        set stream [open $file w]
        puts $stream [join [dict get $sources $net] \n]
        close $stream
        analyze_power_grid -net $net -corner slow -vsrc $file -voltage_file $reports_dir/6_place_ir_$net.csv
    }
}
