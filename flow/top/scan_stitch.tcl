# Scan stitching by location, after global placement

source flow/top/setup.tcl

open_top_stage 4_gpl
set block [ord::get_db_block]
set die [$block getDieArea]

# The top's own chains are the scan ports that no tile uses: all but the
# last on clk, the last on axi_clk.
set own_ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set on_tile 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set on_tile 1
            }
        }
    }
    if {!$on_tile} {
        lappend own_ports $index
    }
}
set own_ports [lsort -integer $own_ports]
set chain_clocks [lrepeat [expr {[llength $own_ports] - 1}] clk]
lappend chain_clocks axi_clk

# scan flip-flops of each clock, with their places
set clock_of {}
foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set clock_of [$inst getName] $clock
        }
    }
}
set flops {clk {} axi_clk {}}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {![dict exists $clock_of [$inst getName]]} {
            error "scan flip-flop [$inst getName] is on neither clk nor axi_clk"
        }
        dict lappend flops [dict get $clock_of [$inst getName]] $inst
    }
}

# Synchronizers
#
# A chain must not end on a synchronizer's first stage, and its first stage
# should drive nothing but the second. A flip-flop whose data comes from a
# register on neither clk nor axi_clk is a first stage, and the flip-flop
# that its output feeds is stitched right after it.
set synchronous {}
foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set synchronous [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
}
set follower {}
set followers {}
foreach inst [concat {*}[dict values $flops]] {
    foreach cell [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -only_cells -flat] {
        set source [sta::sta_to_db_inst $cell]
        if {$source eq "NULL" || ![[$source getMaster] isSequential] || [[$source getMaster] isBlock]
            || [dict exists $synchronous [$source getName]]} {
            continue
        }
        foreach cell [get_fanout -from [get_pins [$inst getName]/QN] -endpoints_only -only_cells -flat] {
            set next [sta::sta_to_db_inst $cell]
            if {$next ne "NULL" && [dict exists $clock_of [$next getName]]} {
                dict set follower [$inst getName] $next
                dict set followers [$next getName] 1
            }
        }
    }
}
puts "synchronizer first stages: [dict keys $follower]"

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Chains
#
# The flip-flops of a clock are cut into bands of equal count from west to
# east, one chain each. Within a band the chain grows from its western flip-
# flop to the nearest flip-flop not yet taken.
set chains {}
foreach clock {clk axi_clk} {
    set count [llength [lsearch -all $chain_clocks $clock]]
    set placed {}
    foreach inst [dict get $flops $clock] {
        if {![dict exists $followers [$inst getName]]} {
            lappend placed [list $inst {*}[location $inst]]
        }
    }
    set placed [lsort -integer -index 1 $placed]
    set band_size [expr {int(ceil(double([llength $placed]) / $count))}]
    for {set band 0} {$band < $count} {incr band} {
        set free [lrange $placed [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
        set ordered {}
        lassign [lindex $free 0] inst x y
        set free [lrange $free 1 end]
        while 1 {
            lappend ordered $inst
            if {[dict exists $follower [$inst getName]]} {
                lappend ordered [dict get $follower [$inst getName]]
            }
            if {![llength $free]} {
                break
            }
            set best 0
            set best_distance inf
            set index 0
            foreach entry $free {
                set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $free $best] inst x y
            set free [lreplace $free $best $best]
        }
        lappend chains [list $clock $ordered]
    }
}

# Stitching
#
# Each SI takes the QN net of the flip-flop before it. The RTL ties the scan
# outputs low through a buffer, whose input moves to the last QN of the
# chain. The scan pins go to the die edge nearest the chain's ends.
proc edge_point {inst} {
    global die
    lassign [location $inst] x y
    set y [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? [$die yMax] : [$die yMin]}]
    return [list [microns $x] [microns $y]]
}

set record [open $reports_dir/scan_chains.txt w]
puts $record "# chain CLOCK SCAN_IN SCAN_OUT LENGTH PARITY, then its flip-flops from scan_in to scan_out"
puts $record "# Every SDFH inverts from SI to QN, so scan_out shows scan_in inverted when PARITY is 1."
foreach chain $chains port $own_ports {
    lassign $chain clock ordered
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$port"]
        $scan_in connect $in_net
    }
    foreach inst $ordered {
        [$inst findITerm SI] connect $in_net
        set in_net [[$inst findITerm QN] getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            [$inst findITerm QN] connect $in_net
        }
    }

    set out_buffer {}
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_buffer [$iterm getInst]
        }
    }
    if {$out_buffer eq "" || [$out_buffer findITerm A] eq "NULL"} {
        error "scan_out\[$port\] has no output buffer to take over"
    }
    [$out_buffer findITerm A] connect $in_net
    $out_buffer setLocation {*}[location [lindex $ordered end]]

    place_pin -pin_name [$scan_in getName] -layer M5 -location [edge_point [lindex $ordered 0]] -force_to_die_boundary
    place_pin -pin_name [$scan_out getName] -layer M5 -location [edge_point [lindex $ordered end]] -force_to_die_boundary

    puts $record "chain $clock scan_in\[$port\] scan_out\[$port\] [llength $ordered] [expr {[llength $ordered] % 2}]"
    puts $record [join [lmap inst $ordered {$inst getName}] \n]
}
close $record

# tie cells that only fed the old scan outputs
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

check_constrained $reports_dir/5_stitch_check_setup.rpt

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results_dir/5_stitch.v
save_top_stage 5_stitch
