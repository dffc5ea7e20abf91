# Static IR drop of the final top on each layer, fed at the bumps, with the
# sign-off run's powers

source flow/common/load.tcl

proc need_file {path} {
    if {![file isfile $path]} {
        puts "FAIL missing file $path"
        exit 1
    }
    return $path
}

# Layout
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef [need_file $::env(IR_TILE_LEF)]
read_def [need_file $::env(IR_DEF)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Resistances
#
# Ohms a square are the platform's wire values per micron times each layer's
# minimum width, and ohms a cut its via values. The platform has none for M8
# and M9, which take M7's, as the sign-off does.
set stream [open [need_file $platform_dir/setRC.tcl]]
set ohms {}
foreach line [split [read $stream] \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer kilohms]} {
        set width [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
        dict set ohms $layer [expr {1000 * $kilohms * $width}]
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via kilohms]} {
        dict set ohms $via [expr {1000 * $kilohms}]
    }
}
close $stream
foreach layer {M8 M9} {
    dict set ohms $layer [dict get $ohms M7]
}
dict set ohms V9 [dict get $ohms V8]
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

set net $::env(IR_NET)
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Powers
#
# Each instance draws its total from the sign-off run's power report. The
# report leaves out what the sign-off adds to the blocks: each tile draws the
# power of the tile's own run and each SRAM the limits' macro_mw on top.
set stream [open [need_file $::env(IR_TILE_REPORT)]]
if {![regexp {"power_mw": ([0-9.eE+-]+)} [read $stream] -> tile_mw]} {
    puts "FAIL no power_mw in $::env(IR_TILE_REPORT)"
    exit 1
}
close $stream
set added [dict create minotaur_tile $tile_mw]
set stream [open [need_file $::env(IR_LIMITS)]]
foreach line [split [read $stream] \n] {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master mw]} {
        dict set added $master $mw
    }
}
close $stream

set stream [open [need_file $::env(IR_POWER)]]
gets $stream
set total 0.0
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master - - - watts
    if {[dict exists $added $master]} {
        set watts [expr {$watts + [dict get $added $master] / 1000.0}]
    }
    if {$watts <= 0} {
        continue
    }
    # the report drops the DEF's escapes in bus indices
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        puts "FAIL $::env(IR_POWER) names $name, which the DEF does not place"
        exit 1
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
}
close $stream
puts [format "power %.2f mW" [expr {1000 * $total}]]

# One source a bump, as wide as its pad
set volts [dict create VDD $supply VSS 0.0]
set stream [open [need_file $::env(IR_BUMPS)]]
set sources {}
foreach line [split [read $stream] \n] {
    if {[llength $line] == 4 && ![string match #* $line] && [lindex $line 0] eq $net} {
        lassign $line - x y size
        lappend sources "$x, $y, $size, [dict get $volts $net]"
    }
}
close $stream
if {$sources eq {}} {
    puts "FAIL no $net bump in $::env(IR_BUMPS)"
    exit 1
}
set file $::env(IR_OUT)/bumps_$net.csv
set stream [open $file w]
puts $stream [join $sources \n]
close $stream
analyze_power_grid -net $net -vsrc $file -voltage_file $::env(IR_OUT)/${net}_voltage.csv

# The grid analysis's heat map holds the worst drop of each layer's nodes in
# every bin. It fills only in a session with the GUI.
gui::set_heatmap IRDrop Net $net
gui::set_heatmap IRDrop GridX $::env(IR_BIN_UM)
gui::set_heatmap IRDrop GridY $::env(IR_BIN_UM)
foreach layer {M1 M2 M4 M5 M6 M7 M8 M9} {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $::env(IR_OUT)/${net}_$layer.csv
}
exit
