# Delays below the clock taps and in axi_clk's branch, set from the timer's
# own arrivals, for the clock tree stage and the ECO stage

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
    set count 0
    while {$gap > 0} {
        add_delay [{*}$head_proc] $name
        incr count
        estimate_if_placed
        set new_gap [{*}$gap_proc]
        if {$new_gap >= $gap} {
            error "a delay buffer on $name did not delay it"
        }
        # a buffer that overshoots by more than the gap it closed comes out again
        if {-$new_gap > $gap} {
            remove_delay [{*}$head_proc]
            incr count -1
            estimate_if_placed
            break
        }
        set gap $new_gap
    }
    puts [format "%s: %d delay buffers, %.1f ps left" $name $count [{*}$gap_proc]]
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

# axi_clk against clk, on the mean of the slow and fast corners
proc axi_clk_gap {} {
    set sum 0
    foreach corner {slow fast} {
        set sum [expr {$sum + [mean_arrival clk $corner [own_register_clock_pins clk]]
            - [mean_arrival axi_clk $corner [own_register_clock_pins axi_clk]]}]
    }
    return [expr {$sum / 2}]
}

# The tiles among themselves, at the fast corner, where their hold is decided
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

# Moves a branch's delay until its gap is within half a buffer of zero:
# delay buffers that an earlier pass put in come out first.
proc settle {name head_proc gap_proc} {
    set removed 0
    while {[{*}$gap_proc] < 0} {
        set head [{*}$head_proc]
        if {![string match *_delay* [[$head getInst] getName]]} {
            break
        }
        set before [{*}$gap_proc]
        remove_delay $head
        incr removed
        estimate_if_placed
        if {[{*}$gap_proc] > -$before} {
            add_delay [{*}$head_proc] $name
            incr removed -1
            estimate_if_placed
            break
        }
    }
    if {$removed} {
        puts [format "%s: %d delay buffers out, %.1f ps left" $name $removed [{*}$gap_proc]]
    }
    return $removed
}

# Columns
#
# Each tap drives its tile's clock gate and its column's register root. The
# tile side is the tile pin's arrival plus the tile's insertion delay, and
# the column's registers are balanced against it on the mean of the slow and
# fast corners. Delay goes in on the register side only, right below the
# tap, so that the tiles stay together, and comes out again first where an
# earlier pass put too much. The column trees are shallower than the tile's
# own, so the register side is the early one.
proc column_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_column_root* [$inst getName]]} {
            lappend roots [list [lindex [$inst getLocation] 0] $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $roots] {lindex $entry 1}]
}

proc registers_below {inst} {
    set found {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [loads_of $net] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend pending [[$load findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[$load findITerm GCLK] getNet]
            } elseif {[[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
                lappend found [get_pins [pin_name $iterm]]
            }
        }
    }
    return $found
}

# The column root's input pin, ahead of any delay buffers that sit below the tap
proc column_head {root} {
    set iterm [$root findITerm A]
    while {1} {
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match *_delay* [$driver getName]]} {
            return $iterm
        }
        set iterm [$driver findITerm A]
    }
}

proc column_gap {} {
    global column_tile column_registers
    set sum 0
    foreach corner {slow fast} {
        set tile_side [expr {[mean_arrival clk $corner [list [get_pins [$column_tile getName]/clk]]]
            + [tile_insertion_delay $corner]}]
        set sum [expr {$sum + $tile_side - [mean_arrival clk $corner $column_registers]}]
    }
    return [expr {$sum / 2}]
}

proc balance_columns {} {
    global column_tile column_registers column_root
    foreach tile [tile_instances] root [column_roots] {
        set column_tile $tile
        set column_root $root
        set column_registers [registers_below $root]
        puts [format "%s: %d registers, %.1f ps from the tile side before the column delay" \
            [$root getName] [llength $column_registers] [column_gap]]
        set name [$tile getName]_column
        if {![settle $name {apply {{} {column_head $::column_root}}} column_gap]} {
            pad {apply {{} {column_head $::column_root}}} $name column_gap
        }
    }
}

# The centre's registers against the mean of the tiles' sides
proc centre_gap {} {
    global centre_registers
    set sum 0
    foreach corner {slow fast} {
        set tile_side [expr {[mean_arrival clk $corner [tile_clock_pins]] + [tile_insertion_delay $corner]}]
        set sum [expr {$sum + $tile_side - [mean_arrival clk $corner $centre_registers]}]
    }
    return [expr {$sum / 2}]
}

proc balance_centre {} {
    global centre_registers centre_root
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_centre_root* [$inst getName]]} {
            set centre_root $inst
        }
    }
    set centre_registers [registers_below $centre_root]
    puts [format "%s: %d registers, %.1f ps from the tiles' side before the centre delay" \
        [$centre_root getName] [llength $centre_registers] [centre_gap]]
    if {![settle clock_centre {apply {{} {column_head $::centre_root}}} centre_gap]} {
        pad {apply {{} {column_head $::centre_root}}} clock_centre centre_gap
    }
}

proc balance_axi_clk {} {
    if {![settle axi_clk axi_clk_trunk_head axi_clk_gap]} {
        pad axi_clk_trunk_head axi_clk axi_clk_gap
    }
}
