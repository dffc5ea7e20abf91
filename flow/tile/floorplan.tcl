# Tile floorplan: die, rows, tracks, taps and pins

source flow/common/load.tcl
source flow/tile/settings.tcl

load_libraries $::env(FLOW_VT)
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_DESIGN)
read_constraints $::env(FLOW_SDC)
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die size
#
# The core holds the finished cells at the target utilization. The die is
# aspect times as wide as it is high, with the core margin on every side:
# (aspect * h - 2m)(h - 2m) = cell area * growth / utilization, solved for h.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_target [expr {$cell_area * $cell_growth / $utilization}]
set m $core_margin
set a $aspect
set b [expr {-2.0 * $m * ($a + 1)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# snap the core to whole rows and sites
set row_height 0.270
set site_width 0.054
set rows [expr {int(ceil(($die_height - 2 * $m) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $m}]
set sites [expr {int(ceil(($aspect * $die_height - 2 * $m) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $m}]

puts [format "cell area %.1f um2, core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um" \
    $cell_area $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers

# Taps
#
# The kit's rule is one tap within 30 um of every cell; 25 um leaves room for
# rows that end early.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
#
# The clock enters at the middle of the north edge. Every other pin is on
# the south edge, in the serializer's order from west to east: 16 pin columns
# (map bit, eight data bits, eight compare enables), the beat, register bus,
# reset and scan pins, then the other 16 columns. They alternate between M3
# and M5 at one pitch, but an M5 pin that would sit under an M5 strap of the
# power grid drops to M3, so that its track stays free into the core.
set south_order {}
proc column_pins {pin} {
    set names [list "spine_map\[$pin\]"]
    for {set ui 0} {$ui < 8} {incr ui} { lappend names "dq_data\[[expr {8 * $pin + $ui}]\]" }
    for {set ui 0} {$ui < 8} {incr ui} { lappend names "dq_cmp_en\[[expr {8 * $pin + $ui}]\]" }
    return $names
}
for {set pin 0} {$pin < 16} {incr pin} { lappend south_order {*}[column_pins $pin] }

set column_names {}
for {set pin 0} {$pin < 32} {incr pin} { lappend column_names {*}[column_pins $pin] }
set middle {}
foreach group $middle_pins {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $group || [regexp "^[string map {[ \\[} $group]\\\[(\\d+)\\\]$" $name -> index]} {
            if {$name eq $group} { set index 0 }
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} { error "no port of the group $group" }
    foreach bit [lsort -integer -index 0 $bits] { lappend middle [lindex $bit 1] }
}
lappend south_order {*}$middle
for {set pin 16} {$pin < 32} {incr pin} { lappend south_order {*}[column_pins $pin] }

# every signal port must have a place
set placed [concat $south_order [list $clock_pin]]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no place on the edge" }
}
foreach name $placed {
    if {[$block findBTerm $name] eq "NULL"} { error "port $name is not in the netlist" }
}

set tech [ord::get_db_tech]
proc track_x {layer x} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set k [expr {round(($x * $dbu - $origin) / double($step))}]
    return [expr {($origin + $k * $step) / double($dbu)}]
}

set strap_keepout [expr {0.12 / 2 + 0.072}]
proc under_strap {x} {
    global strap_pitch strap_offset core_margin strap_keepout
    # straps of both nets, 0.12 um wide, 0.072 um apart, from the grid script
    foreach start [list $strap_offset [expr {$strap_offset + 0.12 + 0.072}]] {
        set phase [expr {fmod($x - $core_margin - $start - 0.06, $strap_pitch)}]
        if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
        if {$phase < $strap_keepout || $phase > $strap_pitch - $strap_keepout} { return 1 }
    }
    return 0
}

# a little inside the keep-out, so that snapping to a track keeps clear of it
set first_x [expr {$pin_corner_keepout + 0.05}]
set last_x [expr {$die_width - $pin_corner_keepout - 0.05}]
set count [llength $south_order]
set pin_pitch [expr {($last_x - $first_x) / ($count - 1)}]
set index 0
set m5_pins 0
foreach name $south_order {
    set x [expr {$first_x + $index * $pin_pitch}]
    set layer [lindex $pin_layers [expr {$index % 2}]]
    if {$layer eq "M5" && [under_strap $x]} { set layer M3 }
    if {$layer eq "M5"} { incr m5_pins }
    place_pin -pin_name $name -layer $layer -location [list [track_x $layer $x] 0] -force_to_die_boundary
    incr index
}
place_pin -pin_name $clock_pin -layer M5 -location [list [track_x M5 [expr {$die_width / 2}]] $die_height] \
    -force_to_die_boundary

puts [format "%d south pins at a pitch of %.3f um over %.1f um, %d on M5 and %d on M3" \
    $count $pin_pitch [expr {$last_x - $first_x}] $m5_pins [expr {$count - $m5_pins}]]

check_constrained $::env(FLOW_REPORTS)/floorplan_check_setup.rpt
check_macros


report_design_area
write_db $::env(FLOW_OUT)
