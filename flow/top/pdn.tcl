# Top power grid: bump straps on M9 and M8, M7 over the tiles, rails with
# M5 and M6 in the top's rows, and a macro grid over each SRAM

source flow/top/setup.tcl

open_top_stage 1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
#
# A square array at the 50 um bump pitch with VDD and VSS in a checkerboard,
# so that a bump's four nearest neighbours are of the other net. The columns
# stand symmetrically about the centre channel and the rows about the die's
# middle height.
set tiles [tile_instances]
set middle [expr {[llength $tiles] / 2}]
set bump_x [expr {([[[lindex $tiles [expr {$middle - 1}]] getBBox] xMax] + [[[lindex $tiles $middle] getBBox] xMin]) / 2}]
set bump_y [expr {([$die yMin] + [$die yMax]) / 2}]
set bump_pitch 50000
set bump_size 16000

set bumps {}
for {set row -3} {$row <= 3} {incr row} {
    set y [expr {$bump_y + $row * $bump_pitch}]
    if {$y - $bump_size / 2 < [$die yMin] || $y + $bump_size / 2 > [$die yMax]} {
        continue
    }
    for {set column -25} {$column < 25} {incr column} {
        set x [expr {$bump_x + $column * $bump_pitch + $bump_pitch / 2}]
        if {$x - $bump_size / 2 < [$die xMin] || $x + $bump_size / 2 > [$die xMax]} {
            continue
        }
        lappend bumps [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y]
    }
}

# Core grid
#
# Every strap set is VDD, then VSS. pdngen counts an offset from the core's
# lower left to the first strap's centre.
#
# M8 and M9 carry power alone, at their widest (2 um) and closest (1 um
# apart for wide metal), so a pair repeats every 6 um. A 16 um bump then
# covers two or three straps of its own net. At 1.6 um every 10 um these two
# layers held half of the drop to the tiles at full load.
#
# M7 repeats every 32nd of a tile pitch (4.6 um), in one run from the west
# margin to the centre channel and another from the east margin back to it.
# At half that density its straps held a third of the drop to the tiles at
# full load, between the tiles' M6 pins and the nearest M8 strap.
# Every tile then has the same straps over it, and every channel and margin
# has one VDD and one VSS strap. Those are the only M7 straps in the spine
# band, where the output wires cross on M7.
proc strap_offset {position origin pitch} {
    return [microns [expr {($position - $origin) % $pitch}]]
}

set tile_boxes {}
foreach tile $tiles {
    lappend tile_boxes [$tile getBBox]
}
set gaps [list [list [$core xMin] [[lindex $tile_boxes 0] xMin]]]
foreach west [lrange $tile_boxes 0 end-1] east [lrange $tile_boxes 1 end] {
    lappend gaps [list [$west xMax] [$east xMin]]
}
lappend gaps [list [[lindex $tile_boxes end] xMax] [$core xMax]]
set tile_pitch [expr {[[lindex $tile_boxes 1] xMin] - [[lindex $tile_boxes 0] xMin]}]
set m7_per_tile 32
set m7_pitch [expr {$tile_pitch / $m7_per_tile}]
set m7_width 544
set m7_spacing 1000
set m7_pair [expr {2 * $m7_width + $m7_spacing}]

# M5 every 2.7 um and M6 at 0.544 um are what the dense middle of the north
# band needs to stay well under the top's share of the drop.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 5.4 -offset 1.5
set last_gap [expr {[llength $gaps] - 1}]
set m7_starts {}
foreach {anchor step} [list 0 0 $last_gap [expr {-$m7_per_tile * $middle}]] {
    lassign [lindex $gaps $anchor] gap_west gap_east
    set start [expr {($gap_west + $gap_east - $m7_pair + $m7_width) / 2 + $step * $m7_pitch}]
    lappend m7_starts $start
    add_pdn_stripe -grid core -layer M7 -width [microns $m7_width] -spacing [microns $m7_spacing] \
        -pitch [microns $m7_pitch] -offset [microns [expr {$start - [$core xMin]}]] \
        -number_of_straps [expr {$m7_per_tile * $middle + 1}]
}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6 \
    -offset [strap_offset $bump_y [$core yMin] 6000]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6 \
    -offset [strap_offset $bump_x [$core xMin] 6000]

# Vias above M6 keep the deck's cut spacing only at these cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
#
# The SRAMs' supply pins are horizontal M4 straps. M5 straps cross them and
# reach M7 through M6, because M5 and M7 both run vertically.
set sram_masters {}
foreach sram [sram_instances] {
    set name [[$sram getMaster] getName]
    if {$name ni $sram_masters} {
        lappend sram_masters $name
    }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 0.54 -grid_over_pg_pins
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -pitch 5.4 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# Tile grids: the core's M7 straps land on each tile's M6 supply pins
define_pdn_grid -name tile -macro -cells minotaur_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# Tile clock pins
#
# A tile's clock pin is on M5 at the middle of its north edge. Where an M5
# strap of the top ends right above it, as over u_tile_3 and u_tile_4, the
# router cannot reach the pin without touching the strap's end, so such a
# strap starts 3 um further north, and its vias below that go too.
set pin_clearance 300
set strap_setback 3000
foreach tile $tiles {
    set pin [[$tile findITerm clk] getBBox]
    set bottom [$pin yMax]
    set new_start [expr {$bottom + $strap_setback}]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            set straps {}
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"
                        && [$box xMax] >= [$pin xMin] - $pin_clearance && [$box xMin] <= [$pin xMax] + $pin_clearance
                        && [$box yMin] < $new_start && [$box yMax] > $new_start} {
                    lappend straps [list [$box xMin] [$box xMax]]
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $new_start [$box xMax] [$box yMax] STRIPE
                    odb::dbSBox_destroy $box
                    puts "M5 $net strap over [$tile getName]'s clock pin starts at [microns $new_start] um"
                }
            }
            # the strap's vias and landing pads below its new start go too;
            # the rails' own run the die's width and stay
            foreach strap $straps {
                lassign $strap strap_low strap_high
                foreach box [$swire getWires] {
                    if {[$box xMin] >= $strap_low && [$box xMax] <= $strap_high
                            && [$box yMax] > $bottom && [$box yMin] < $new_start} {
                        odb::dbSBox_destroy $box
                    }
                }
            }
        }
    }
}

# Spine band
#
# Below the tiles only the M7 straps in the channels and margins, and every
# fourth pair under the tiles (18.4 um apart), stay with their vias, so that
# the output wires can run straight down on M7 between them. With the
# channels' straps alone, the spine band's M6 carried its current up to
# 70 um sideways, and its VSS drop at full load was 1.96% in sign-off.
set spine_top [[lindex $tile_boxes 0] yMin]
set spine_keep 4
set centre_channel [expr {([lindex $gaps $middle 0] + [lindex $gaps $middle 1]) / 2}]
proc kept_under_tile {net box} {
    global m7_starts m7_pitch m7_width m7_spacing spine_keep centre_channel
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$net eq "VSS"} {
        set centre [expr {$centre - $m7_width - $m7_spacing}]
    }
    set start [lindex $m7_starts [expr {$centre < $centre_channel ? 0 : 1}]]
    set index [expr {round(($centre - $start) / double($m7_pitch))}]
    return [expr {$index % $spine_keep == 0}]
}
proc in_gap {box} {
    global gaps
    foreach gap $gaps {
        if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1]} {
            return 1
        }
    }
    return 0
}
proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set trimmed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] >= $spine_top || [in_gap $box] || [kept_under_tile $net $box]} {
                continue
            }
            if {[$box isVia]} {
                if {"M7" in [via_layers $box]} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            if {[$box yMax] > $spine_top} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $spine_top [$box xMax] [$box yMax] STRIPE
            }
            odb::dbSBox_destroy $box
            incr trimmed
        }
    }
}
puts "M7 straps ended at the tiles' south edge: $trimmed"

# Crossing stretch
#
# The table words, 320 bits from the table reader's hold registers between
# the maps, run down to the spine head under the centre channel with the
# head's other inputs, and cross the tile row on M7, the top's only layer
# over the tiles. With every pair in place there, the straps and their
# clearance took 31.5% of M7's tracks, the crossing wires filled the tracks
# between them at the minimum spacing, and their coupled pulses reached over
# half the supply (runs/xtalk-10.rst). Over the tile row within 55 um of
# the centre channel, on u_tile_3 and u_tile_4, only every fourth pair
# stays, as in the spine band, so that the crossing wires can keep three
# times the minimum spacing on M7 (flow/top/route.tcl). The stretch holds
# the 610 spaced wires at two tracks each with a fifth to spare. The tiles'
# M6 supply pins run their full width, so the cells under the stretch draw
# their current along them from the next pair, at most 18.4 um away. The
# straps stay whole in the north band, from the SRAMs' south edge up.
set crossing_half 55000
set row_bottom [[lindex $tile_boxes 0] yMin]
set cut_top 1e12
foreach sram [sram_instances] {
    set cut_top [expr {min($cut_top, [[$sram getBBox] yMin])}]
}
proc in_crossing {box} {
    global centre_channel crossing_half
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    return [expr {abs($centre - $centre_channel) <= $crossing_half}]
}
set cut 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMax] <= $row_bottom || [$box yMin] >= $cut_top || ![in_crossing $box]
                    || [in_gap $box] || [kept_under_tile $net $box]} {
                continue
            }
            if {[$box isVia]} {
                if {"M7" in [via_layers $box]} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            if {[$box yMin] < $row_bottom} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $row_bottom STRIPE
            }
            if {[$box yMax] > $cut_top} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $cut_top [$box xMax] [$box yMax] STRIPE
            }
            odb::dbSBox_destroy $box
            incr cut
        }
    }
}
puts "M7 straps cut over the tile row within [microns $crossing_half] um of the centre channel: $cut"

foreach gap $gaps {
    foreach net {VDD VSS} {
        set found 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box yMin] < $spine_top
                    && [$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1]} {
                    set found 1
                }
            }
        }
        if {!$found} {
            error "no $net strap on M7 in the spine band between [microns [lindex $gap 0]] and [microns [lindex $gap 1]] um"
        }
    }
}

check_power_grid -net VDD -error_file $reports_dir/2_pdn_VDD.rpt
check_power_grid -net VSS -error_file $reports_dir/2_pdn_VSS.rpt

save_top_stage 2_pdn

# Bump list, also for the sign-off's supply sources
set report [open $reports_dir/bumps.rpt w]
puts $report "# net, centre x and y and the side of the square pad on M9, in um"
foreach bump $bumps {
    lassign $bump net x y
    puts $report [format "%s %.3f %.3f %.3f" $net [microns $x] [microns $y] [microns $bump_size]]
}
close $report
