# M7 over the tile row, as the global router counts it
#
# The global router counts none of M7's power straps against its tracks,
# and over the tiles, where M7 is the top's only layer, the straps and
# their clearance take about a third of the tracks. With the nets across
# the tile row spaced there and the straps left out, the detailed router
# was left with hundreds of shorts on M7 where the global routes had
# packed them (runs/xtalk-10.rst). Over the tile row the global router
# therefore counts M7 short by the share of the tracks that the straps and
# their clearance take, measured in windows of an eighth of the tile pitch
# (four strap repeats) and applied to each run of windows that take alike,
# and keeps a further quarter of the free tracks for the detailed router.
# At the straps' share alone, the global routes filled the crossing stretch
# (flow/top/pdn.tcl) to its last track near the centre channel, and the
# detailed router was left with six pairs of the spaced crossing wires on
# one track each over the whole tile row, which it did not part in five
# rounds (trial p1). With 15% kept the route stage closed, but the ECO's
# rerouted crossing nets then met the same (p2); with a quarter kept, and
# a second detailed route in the ECO's rounds (flow/top/eco.tcl), the ECO
# closes (p8). On the layouts up to release 1.5, where the global
# router counted no straps, the worst strap repeat held 41 crossing wires
# on its 49 free tracks (84%) at the minimum spacing and routed.
#
# The route stage sets this before its global route. The ECO does not: with
# it set before the ECO's rounds too, its limits round was left with pairs
# of crossing nets on one track (runs/xtalk-11.rst, trial p5).

# Share of the span from LOW to HIGH (database units) that the straps in
# ::m7_blocked take
proc m7_taken_share {low high} {
    set taken 0
    set reach $low
    foreach span [lsort -integer -index 0 $::m7_blocked] {
        lassign $span from to
        set from [expr {max($from, $reach)}]
        set to [expr {min($to, $high)}]
        if {$to > $from} {
            incr taken [expr {$to - $from}]
            set reach $to
        }
    }
    return [expr {double($taken) / ($high - $low)}]
}

proc set_tile_row_m7_room {} {
    set m7_headroom 0.25
    set block [ord::get_db_block]
    set tiles [tile_instances]
    set row_low [[[lindex $tiles 0] getBBox] yMin]
    set row_high [[[lindex $tiles 0] getBBox] yMax]
    set row_y [expr {($row_low + $row_high) / 2}]
    set core [$block getCoreArea]
    set m7 [[ord::get_db_tech] findLayer M7]
    set m7_clearance [expr {[$m7 getSpacing [dbu 0.544] [dbu 1.0]] + [$m7 getWidth] / 2}]
    set ::m7_blocked {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"
                        && [$box yMin] <= $row_y && [$box yMax] >= $row_y} {
                    lappend ::m7_blocked [list [expr {[$box xMin] - $m7_clearance}] [expr {[$box xMax] + $m7_clearance}]]
                }
            }
        }
    }
    set window [expr {([[[lindex $tiles 1] getBBox] xMin] - [[[lindex $tiles 0] getBBox] xMin]) / 8}]
    set runs {}
    for {set low [$core xMin]} {$low < [$core xMax]} {incr low $window} {
        set high [expr {min($low + $window, [$core xMax])}]
        set share [m7_taken_share $low $high]
        if {[llength $runs] && abs([lindex $runs end 2] - $share) < 0.02} {
            lset runs end 1 $high
        } else {
            lappend runs [list $low $high $share]
        }
    }
    foreach run $runs {
        lassign $run low high
        set share [m7_taken_share $low $high]
        set share [expr {$share + $m7_headroom * (1 - $share)}]
        set_global_routing_region_adjustment [list [microns $low] [microns $row_low] [microns $high] [microns $row_high]] \
            -layer M7 -adjustment [format %.3f $share]
        puts [format "M7 over the tile row from %.1f to %.1f um: %.1f%% of the tracks counted as taken, straps, clearance and headroom" \
            [microns $low] [microns $high] [expr {100 * $share}]]
    }
}
