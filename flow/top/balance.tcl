# Delays in the clock trunks and tile branches, set from the timer's own
# arrivals, for the clock tree stage and the ECO stage

set removed_delay_nets {}

proc instance_name {instance} {
    if {[catch {$instance getName} name]} {
        set name [get_name $instance]
    }
    return $name
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_arrival {clock corner pins} {
    set arrivals [clock_arrivals $clock $corner $pins]
    if {![llength $arrivals]} {
        error "no $clock arrival at $corner"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The tile's clock tree path from its view, midway between early and late
proc tile_insertion_delay {corner} {
    global tile_views
    set stream [open $tile_views/minotaur_tile.$corner.lib]
    set text [read $stream]
    close $stream
    set delays {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\[^\"\]*\"(\[0-9.\]+)"
        if {![regexp $pattern $text -> value]} {
            error "the tile's $corner view has no ${kind}_clock_tree_path"
        }
        lappend delays $value
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc tile_clock_pins {} {
    return [lmap tile [tile_instances] {get_pins [$tile getName]/clk}]
}

# The pin right behind a tile's clock gate, where its branch delays go
proc tile_branch_head {tile} {
    set net [[$tile findITerm clk] getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
        error "[$tile getName]'s clock gate drives [llength $loads] pins"
    }
    return [lindex $loads 0]
}

# The pins on the clk port net that lead to the registers and to the tiles
proc clk_trunk_head {side} {
    set block [ord::get_db_block]
    set found {}
    foreach iterm [loads_of [[$block findBTerm clk] getNet]] {
        set name [[$iterm getInst] getName]
        set tiles [expr {[string match tile_clock_root* $name] || [string match clk_tiles_delay* $name]}]
        if {$tiles == ($side eq "tiles")} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "the clk port net has [llength $found] loads on the $side side"
    }
    return [lindex $found 0]
}

proc axi_clk_trunk_head {} {
    set loads [loads_of [[[ord::get_db_block] findBTerm axi_clk] getNet]]
    if {[llength $loads] != 1} {
        error "the axi_clk port net has [llength $loads] loads"
    }
    return [lindex $loads 0]
}

# Puts a BUFx4 right ahead of the pin, beside its cell, and returns the
# buffer's input pin.
proc add_delay {iterm name} {
    lassign [[$iterm getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [get_pins [pin_name $iterm]]] \
        -buffer_name ${name}_delay -net_name ${name}_delay -location [list [microns $x] [microns $y]]]
    return [[[ord::get_db_block] findInst [instance_name $buffer]] findITerm A]
}

# Takes out a delay buffer that an earlier add_delay put in, and returns the
# net that now drives its loads.
proc remove_delay {iterm} {
    set inst [$iterm getInst]
    if {![string match *_delay* [$inst getName]]} {
        error "[$inst getName] is no delay buffer"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [loads_of $output] {
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend ::removed_delay_nets $input
    return $input
}

# Adds delay at a head until the gap, which each buffer must shrink, is
# within half a buffer of zero, and returns the number of buffers.
proc pad {head_proc name gap_proc} {
    set gap [{*}$gap_proc]
    set step 0
    set count 0
    while {$gap > $step / 2} {
        add_delay [{*}$head_proc] $name
        incr count
        estimate_if_placed
        set new_gap [{*}$gap_proc]
        set step [expr {$gap - $new_gap}]
        set gap $new_gap
        if {$step <= 0} {
            error "a delay buffer on $name did not delay it"
        }
    }
    puts [format "%s: %d delay buffers, %.1f ps left" $name $count $gap]
    return $count
}

# On a routed database the timer keeps the extracted wires, and the short
# nets of new buffers count without wire.
proc estimate_if_placed {} {
    global routed
    if {![info exists routed] || !$routed} {
        estimate_parasitics -placement
    }
}

# Gaps
#
# The tiles are balanced among themselves at the fast corner, where their
# hold is decided. The clk trunk is set by the tiles' outputs: their hold
# at the dq_* ports counts from the registers' mean arrival and every one
# of the 4,096 has about the same margin, while the tile inputs from the
# branch registers, which lose what the outputs gain, are 123 a tile. The
# registers' trunk is delayed until the worst dq_* hold slack is within
# half a buffer of 20 ps, or the tiles' trunk if the registers are late
# already. axi_clk is balanced against clk on the mean of the slow and fast
# corners.
set dq_hold_target 20.0

proc dq_hold_slack {} {
    set path [find_timing_paths -path_delay min -to [get_ports dq_*] -group_path_count 1]
    return [get_property $path slack]
}

proc register_gap {} {
    global dq_hold_target
    return [expr {[dq_hold_slack] - $dq_hold_target}]
}

proc tile_gap {} {
    return [expr {-[register_gap]}]
}

proc axi_clk_gap {} {
    set sum 0
    foreach corner {slow fast} {
        set sum [expr {$sum + [mean_arrival clk $corner [own_register_clock_pins clk]]
            - [mean_arrival axi_clk $corner [own_register_clock_pins axi_clk]]}]
    }
    return [expr {$sum / 2}]
}

proc balance_tiles {} {
    set pins [tile_clock_pins]
    set latest [tcl::mathfunc::max {*}[clock_arrivals clk fast $pins]]
    foreach tile [tile_instances] pin $pins {
        set ::tile_latest $latest
        set ::tile_pin $pin
        set ::tile_now $tile
        pad {apply {{} {tile_branch_head $::tile_now}}} [$tile getName]_clock \
            {apply {{} {expr {$::tile_latest - [lindex [clock_arrivals clk fast [list $::tile_pin]] 0]}}}}
    }
}

proc balance_trunks {} {
    puts [format "worst dq hold slack %.1f ps before the trunk delay" [dq_hold_slack]]
    if {[register_gap] > 0} {
        pad {apply {{} {clk_trunk_head registers}}} clk_registers register_gap
    } else {
        pad {apply {{} {clk_trunk_head tiles}}} clk_tiles tile_gap
    }
    foreach corner {slow fast} {
        puts [format "%s: tile registers %.1f ps after the top's registers" $corner \
            [expr {[mean_arrival clk $corner [tile_clock_pins]] + [tile_insertion_delay $corner]
                - [mean_arrival clk $corner [own_register_clock_pins clk]]}]]
    }

    # axi_clk can come out late on a routed database, where its delays are
    # taken out again one at a time.
    set removed 0
    while {[axi_clk_gap] < 0} {
        set head [axi_clk_trunk_head]
        if {![string match *_delay* [[$head getInst] getName]]} {
            break
        }
        set before [axi_clk_gap]
        remove_delay $head
        incr removed
        estimate_if_placed
        if {[axi_clk_gap] > -$before} {
            add_delay [axi_clk_trunk_head] axi_clk
            incr removed -1
            estimate_if_placed
            break
        }
    }
    if {$removed} {
        puts [format "axi_clk: %d delay buffers out, %.1f ps left" $removed [axi_clk_gap]]
    } else {
        pad axi_clk_trunk_head axi_clk axi_clk_gap
    }
}
