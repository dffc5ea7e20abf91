# Top floorplan: die, rows, tiles, SRAMs and pins

source flow/top/setup.tcl

load_top_libraries
read_verilog $::env(TOP_NETLIST)
link_design minotaur_dg
read_constraints $::env(TOP_SDC)
set_wire_values

set block [ord::get_db_block]

# Tile row and die size
#
# Tiles sit on a 0.432 um grid, which is a whole number of sites and of the
# M1 to M5 track pitches, so a tile's pins meet the top's tracks. The side
# channels and margins are rounded to 8 um on that grid, and the centre
# channel is rounded down from 12 um, which is its upper limit.
set grid 432
set tiles [tile_instances]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

set margin [expr {round(8000.0 / $grid) * $grid}]
set side_pitch [expr {round(($tile_width + 8000.0) / $grid) * $grid}]
set centre_pitch [expr {int(floor(($tile_width + 12000.0) / $grid)) * $grid}]

set tile_x {}
set x $margin
foreach tile $tiles {
    lappend tile_x $x
    if {[llength $tile_x] == [llength $tiles] / 2} {
        incr x $centre_pitch
    } else {
        incr x $side_pitch
    }
}
set last_right [expr {[lindex $tile_x end] + $tile_width}]
set die_width [expr {round(($last_right + 8000.0) / $grid) * $grid}]

# Bands
#
# The tile row starts 26 um up, on the 2.16 um grid that the rows and the
# M2 and M4 tracks share, and the north band above it is at least 92 um for the SRAMs and
# the input logic. The core keeps 1.08 um (four rows) off the die edge, so
# that supply straps end short of the pins.
set core_inset 1080
set tile_y [expr {round(26000.0 / 2160) * 2160}]
set north_bottom [expr {$tile_y + $tile_height}]
set die_height [expr {int(ceil(($north_bottom + 92000.0) / 540)) * 540}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $core_inset] [microns $core_inset] \
                    [microns [expr {$die_width - $core_inset}]] [microns [expr {$die_height - $core_inset}]]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Tiles, all R0 so that every tile keeps its DQ order from west to east
foreach tile $tiles x $tile_x {
    place_macro -macro_name [$tile getName] -location [list [microns $x] [microns $tile_y]] -orientation R0 -exact
    $tile setPlacementStatus FIRM
}
set middle [expr {[llength $tiles] / 2}]
set centre_x [expr {([lindex $tile_x [expr {$middle - 1}]] + $tile_width + [lindex $tile_x $middle]) / 2}]

# SRAMs
#
# The two maps face each other across a 40 um gap over the centre channel,
# where the hold registers and the index logic go. The op table stands west
# of map 0 with its pins facing east into a gap of its own, 17.28 um so that
# its rows stay over the 14 um that a row needs to keep its tap. All three
# are upright and share one bottom edge, centred in the north band on the
# 2.16 um grid.
set map_gap 40000
set optable_gap 17280
set maps {}
set optable {}
foreach sram [sram_instances] {
    if {[[$sram getMaster] getName] eq "fakeram_256x64"} {
        set optable $sram
    } else {
        lappend maps [list [$sram getName] $sram]
    }
}
set maps [lsort -dictionary -index 0 $maps]
set map_west [lindex $maps 0 1]
set map_east [lindex $maps 1 1]
set map_width [[$map_west getMaster] getWidth]
set map_height [[$map_west getMaster] getHeight]
set optable_width [[$optable getMaster] getWidth]

set sram_y [expr {round(($north_bottom + ($die_height - $north_bottom - $map_height) / 2.0) / 2160) * 2160}]
set map_west_x [expr {int(floor(($centre_x - $map_gap / 2 - $map_width) / double($grid))) * $grid}]
set map_east_x [expr {int(ceil(($centre_x + $map_gap / 2) / double($grid))) * $grid}]
set optable_x [expr {$map_west_x - $optable_gap - $optable_width}]

foreach {sram x orientation} [list $map_west $map_west_x MY $map_east $map_east_x R0 $optable $optable_x MY] {
    place_macro -macro_name [$sram getName] -location [list [microns $x] [microns $sram_y]] -orientation $orientation -exact
    $sram setPlacementStatus FIRM
}

# Rows
#
# Rows keep 1.08 um off every macro, and pieces too short for a tap go, so
# the channels between tiles hold no rows.
set macro_halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# The tile row holds no rows, yet global placement would still put cells
# over the tiles and leave the legalizer to move them up to 300 um. A
# blockage over the whole row keeps them in the bands.
create_blockage -region [list [microns $core_inset] [microns $tile_y] \
    [microns [expr {$die_width - $core_inset}]] [microns $north_bottom]]

# Room for hold buffers
#
# Each SRAM input will need about 50 ps of hold, some five buffers, close to
# its pin. A strip along each pin edge is kept at 40% so that they fit. It
# starts 0.5 um into the rows, clear of the row-end caps, which may not lie
# under a blockage. At 4 um the repair buffers of the write data spilled
# past it and packed the rows beside map 0 to 81%.
set hold_strip 6.0
set cap_clearance 0.5
foreach sram [sram_instances] {
    set box [$sram getBBox]
    set y1 [microns [$box yMin]]
    set y2 [microns [$box yMax]]
    if {[$sram getOrient] eq "MY"} {
        set x1 [expr {[microns [$box xMax]] + $macro_halo + $cap_clearance}]
        set x2 [expr {$x1 + $hold_strip}]
    } else {
        set x2 [expr {[microns [$box xMin]] - $macro_halo - $cap_clearance}]
        set x1 [expr {$x2 - $hold_strip}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 40
}

# Pins under and over the tiles
#
# A port wired to one tile pin alone lies on the die edge nearer to that
# pin, at the same x, on M7. The outputs cross the spine band on M7 above
# its M5 and M6 straps.
set placed {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {[[[$iterm getInst] getMaster] getName] ne "minotaur_tile"} {
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 < $tile_y + $tile_height / 2 ? 0 : $die_height}]
    place_pin -pin_name [$bterm getName] -layer M7 -location [list [microns $x] [microns $y]] \
        -force_to_die_boundary
    dict set placed [$bterm getName] 1
}

# Pins on the north edge
#
# clk sits above the middle of the map gap. The AXI port and its clock and
# reset run west from it, the pattern input, test controls, the top's own
# scan ports and the TAP east.
set west_names {}
set east_names {}
set remaining {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $placed $name] && $name ne "clk"} {
        lappend remaining $name
    }
}
set remaining [lsort -dictionary $remaining]
foreach pattern {s_axi_* axi_clk axi_rst_n} {
    foreach name [lsearch -all -inline -glob $remaining $pattern] {
        lappend west_names $name
    }
}
foreach pattern {rst_n pg_valid pg_op* pg_addr* test_mode scan_en scan_* tck trst_n tms tdi tdo tdo_en} {
    foreach name [lsearch -all -inline -glob $remaining $pattern] {
        if {$name ni $east_names && $name ni $west_names} {
            lappend east_names $name
        }
    }
}
foreach name $remaining {
    if {$name ni $east_names && $name ni $west_names} {
        lappend east_names $name
    }
}

set pin_pitch 864
place_pin -pin_name clk -layer M5 -location [list [microns $centre_x] [microns $die_height]] -force_to_die_boundary
set x $centre_x
foreach name [lreverse $west_names] {
    incr x -$pin_pitch
    place_pin -pin_name $name -layer M5 -location [list [microns $x] [microns $die_height]] -force_to_die_boundary
}
set x $centre_x
foreach name $east_names {
    incr x $pin_pitch
    place_pin -pin_name $name -layer M5 -location [list [microns $x] [microns $die_height]] -force_to_die_boundary
}

check_macros
save_top_stage 1_floorplan

# Report
set report [open $reports_dir/1_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core inset %.3f um" [microns $die_width] [microns $die_height] [microns $core_inset]]
puts $report [format "bands: spine %.3f um, tiles %.3f um, north %.3f um" \
    [microns $tile_y] [microns $tile_height] [microns [expr {$die_height - $north_bottom}]]]
puts $report [format "tile %.3f x %.3f um, side channel %.3f um, centre channel %.3f um, west margin %.3f um, east margin %.3f um" \
    [microns $tile_width] [microns $tile_height] [microns [expr {$side_pitch - $tile_width}]] \
    [microns [expr {$centre_pitch - $tile_width}]] [microns $margin] [microns [expr {$die_width - $last_right}]]]
foreach inst [concat $tiles [sram_instances]] {
    set box [$inst getBBox]
    puts $report [format "%-32s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts $report [format "pins: %d on the tiles, %d on the north edge" [dict size $placed] \
    [expr {[llength $west_names] + [llength $east_names] + 1}]]
close $report
