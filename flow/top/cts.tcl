# Top clock trees, then repair against the trees' own latencies

source flow/top/setup.tcl
source flow/top/report.tcl
source flow/top/balance.tcl
source flow/top/port_paths.tcl
source $::env(PNR_HOOKS)

open_top_stage 6_place
pnr_repair_effort
set block [ord::get_db_block]
set clock_net [$block findNet clk]

# Port buffers
#
# Every port that switches needs a buffer between it and the logic, and a
# tile output is logic here. Clock ports get theirs from the trees, and the
# held test ports from repair. They go in ahead of the trees, so that the
# trunk delays count them. A BUFx2 of the regular threshold drives a port's
# load; the default was a BUFx3 of the super-low one, which leaks more.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

estimate_parasitics -placement

# Sinks kept off the tree builder
#
# Left to the builder, the SRAMs get a macro tree of their own and are
# clocked well before their registers. Their clock pins come off the clock
# net and join the register tree once it is built.
#
# The tile clock gates come off too. The builder would balance the top's
# registers against the tiles' own trees with padding buffers below the
# tree's first branch points, where the two sides of a register path no
# longer share them, and hold then failed at a thousand endpoints. We build
# the register tree alone, the tile branches after it, and put the
# difference into the shared trunk.
set free_registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend free_registers $inst
    }
}
set sram_clock_pins {}
foreach sram [sram_instances] {
    set iterm [$sram findITerm clk]
    $iterm disconnect
    lappend sram_clock_pins $iterm
}
set tile_gates {}
foreach tile [tile_instances] {
    foreach iterm [[[$tile findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tile_gates [$iterm getInst]
        }
    }
}
foreach gate $tile_gates {
    [$gate findITerm CLK] disconnect
}

# Register trees of clk, axi_clk and tck, each from its own port
#
# The leaves aim at a slew of 45 ps at SS. The builder's own aim of 36 ps
# gave 483 leaves for 3,883 registers, and 55 ps brought the clock pins to
# 57.9 ps at the typical corner, against sign-off's limit of 60 ps.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_R \
    {*}[pnr_clock_tree_bounds 25 70 45]
report_cts -out_file $reports_dir/7_cts_tree.rpt
set register_root ""
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        set register_root $iterm
    }
}
if {[llength [$clock_net getITerms]] != 1} {
    error "the clk port drives [llength [$clock_net getITerms]] pins after the tree, not its root buffer alone"
}



# Branches
#
# The tiles' registers sit a tile's insertion delay behind the tile's clock
# pin, and the tiles span 1.1 mm, so each tile gets a branch of BUFx12f
# stages from a root buffer near the middle of the die. Every branch gets the
# length of the longest one and the same number of stages, with a detour away
# from its end and back for the nearer tiles. Padding with small buffers
# instead balanced the tiles at the slow corner only, because wire delay does
# not scale with the corner as cell delay does, and left 54 ps between them at
# the fast one.
#
# The register trees of clk and axi_clk hang at the end of a branch of the
# same length, so that the top's registers and the tiles' registers stay
# together at every corner. With the trees fed straight from the ports, the
# padding that matched them at one corner was 44 ps off at the other.
#
# Each tile's clock gate stands at the end of its branch, beside the tile's
# clock pin. Its enable register is clocked with the top's registers, which
# are a branch later than the branch's root, so a gate beside the root would
# see its enable most of a branch late.
set gate_x 0
set gate_y 0
foreach gate $tile_gates {
    lassign [$gate getLocation] x y
    incr gate_x $x
    incr gate_y $y
}
set root_x [microns [expr {$gate_x / [llength $tile_gates]}]]
set root_y [expr {[microns [expr {$gate_y / [llength $tile_gates]}]] + 2.0}]

set ends {}
foreach tile [tile_instances] gate $tile_gates {
    set pin_box [[$tile findITerm clk] getBBox]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set gate_y [expr {[microns [$pin_box yMax]] + 1.5}]
    $gate setLocation [dbu $pin_x] [dbu $gate_y]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $clock_net
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list [get_pins [$tile getName]/clk]] \
        -buffer_name [$tile getName]_clock_pin -net_name [$tile getName]_clock_pin -location [list $pin_x $gate_y]
    lappend ends [list [$tile getName] [get_pins [$gate getName]/CLK] $pin_x $gate_y]
}
set chain_y [lindex $ends 0 3]

# The register trees' roots, on the port nets
set axi_net [$block findNet axi_clk]
if {[llength [$axi_net getITerms]] != 1} {
    error "the axi_clk port drives [llength [$axi_net getITerms]] pins after the tree, not its root buffer alone"
}
foreach {name iterm} [list clk_registers $register_root axi_clk_registers [lindex [$axi_net getITerms] 0]] {
    lassign [[$iterm getInst] getLocation] x y
    lappend ends [list $name [get_pins [pin_name $iterm]] [microns $x] [microns $y]]
}

# Path length along the rise from the root to the chain's row, the run along
# it, and the rise to the end
proc branch_length {end_x end_y turn_x} {
    global root_x root_y chain_y
    return [expr {abs($root_y - $chain_y) + abs($turn_x - $root_x) + abs($end_x - $turn_x) + abs($end_y - $chain_y)}]
}

proc branch_point {distance end_x end_y turn_x} {
    global root_x root_y chain_y
    set points [list [list $root_x $root_y] [list $root_x $chain_y] [list $turn_x $chain_y] \
        [list $end_x $chain_y] [list $end_x $end_y]]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $step} {
            set part [expr {$step > 0 ? $distance / $step : 0}]
            return [list [expr {$x0 + ($x1 - $x0) * $part}] [expr {$y0 + ($y1 - $y0) * $part}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $points end]
}

set longest 0
foreach end $ends {
    lassign $end name load end_x end_y
    set longest [expr {max($longest, [branch_length $end_x $end_y $root_x])}]
}
set stage_length 130.0
set stages [expr {int(ceil($longest / $stage_length))}]

# The first stages of the ten branches stand side by side, 2 um apart along
# the root's row, since in one spot they packed the rows around the root to
# 88%.
set branch_roots {}
set index 0
foreach end $ends {
    lassign $end name load end_x end_y
    set direct [branch_length $end_x $end_y $root_x]
    set away [expr {$end_x < $root_x ? 1 : -1}]
    set turn_x [expr {$root_x + $away * ($longest - $direct) / 2}]
    set first_x [expr {$root_x + 2.0 * ($index - ([llength $ends] - 1) / 2.0)}]
    incr index
    for {set stage $stages} {$stage >= 0} {incr stage -1} {
        set point [branch_point [expr {$longest * $stage / $stages}] $end_x $end_y $turn_x]
        if {$stage == 0} {
            set point [list $first_x $root_y]
        }
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $load] \
            -buffer_name ${name}_branch -net_name ${name}_branch -location $point]
        set load [get_pins [instance_name $buffer]/A]
    }
    lappend branch_roots $name $load
    puts [format "%s: %d buffers over %.1f um, %.1f um of detour" $name [expr {$stages + 1}] $longest \
        [expr {$longest - $direct}]]
}

# Root buffers on the port nets: one for the tiles' branches, and one for
# each register branch, where the trunk delays go.
set tile_heads {}
foreach {name pin} $branch_roots {
    if {$name eq "clk_registers"} {
        set register_head $pin
    } elseif {$name eq "axi_clk_registers"} {
        set axi_head $pin
    } else {
        lappend tile_heads $pin
    }
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $tile_heads \
    -buffer_name tile_clock_root -net_name tile_clock_root -location [list $root_x $root_y]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $register_head] \
    -buffer_name register_clock_root -net_name register_clock_root -location [list $root_x $root_y]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $axi_head] \
    -buffer_name axi_clock_root -net_name axi_clock_root -location [list $root_x $root_y]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A stage that turns back is shorter than its buffers' distance along the
# branch, so the branches still differ by some picoseconds, which BUFx4
# behind the gates take up.
balance_tiles

# Each SRAM clock pin gets a buffer of its own beside the leaf buffer of the
# ungated register nearest to it, on that buffer's input net. The SRAM is
# then clocked with the registers around it, and its large clock pin does
# not slow their edge.
foreach iterm $sram_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach inst $free_registers {
        lassign [$inst getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    set leaf [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
    set net [[$leaf findITerm A] getNet]
    $iterm connect $net
    set name [[$iterm getInst] getName]
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [list [get_pins $name/clk]] \
        -buffer_name sram_clock -net_name sram_clock -location [list [microns $x] [microns $y]]
    puts [format "$name/clk hangs beside %s, the leaf of %s, %.1f um away" [$leaf getName] [$nearest getName] [microns $best]]
}

# Trunk delays
#
# With equal branches the two sides still differ by the tiles' insertion
# delay against the depth of the register trees, so whichever side is early
# gets BUFx4 buffers behind its root buffer. The port budgets in the
# constraints follow the tree from here on.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_trunks

global_connect
detailed_placement

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the trees stand.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 7_cts_before_repair

# Repair
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20
# The platform keeps its weak xp cells out. Hold repair may use its delay
# cells, which give three to four times a small buffer's delay. Some of them
# then drive more than their slew limit allows, which the second repair of
# the limits mends, with a last hold repair behind it.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_hold 10 -max_buffer_percent 60
set_dont_use $hold_cells
repair_design
pnr_cure_nets [glitch_sensitive_nets]
repair_hold 10 -max_buffer_percent 60
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_stage 7_cts

save_top_stage 7_cts
