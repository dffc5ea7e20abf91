# Top clock trees, then repair against the trees' own latencies

source flow/top/setup.tcl
source flow/top/report.tcl
source flow/top/balance.tcl
source $::env(PNR_HOOKS)

open_top_stage 6_place
set block [ord::get_db_block]
set clock_net [$block findNet clk]

# Port buffers
#
# Every port that switches needs a buffer between it and the logic, and a
# tile output is logic here. Clock ports get theirs from the trees, and the
# held test ports from repair. They go in ahead of the trees, so that the
# trunk delays count them.
buffer_ports -inputs -outputs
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
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_R \
    {*}[pnr_clock_tree_bounds 25 45]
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



# Tile branches
#
# The gates stay beside the clock root and their enable registers, where
# placement put them, and get a root buffer of their own on the port net.
# Each gated wire then runs along the north band's south edge to its tile's
# clock pin through BUFx12f buffers. Every branch gets the length of the
# longest one and the same number of stages, with a detour away from its
# tile and back for the nearer tiles. Padding with small buffers instead
# balanced the tiles at the slow corner only, because wire delay does not
# scale with the corner as cell delay does, and left 54 ps between them at
# the fast one.
set gate_x 0
set gate_y 0
foreach gate $tile_gates {
    $gate setPlacementStatus FIRM
    [$gate findITerm CLK] connect $clock_net
    lassign [$gate getLocation] x y
    incr gate_x $x
    incr gate_y $y
}
set gate_x [microns [expr {$gate_x / [llength $tile_gates]}]]
set gate_y [expr {[microns [expr {$gate_y / [llength $tile_gates]}]] + 2.0}]
set tile_root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R \
    -load_pins [lmap gate $tile_gates {get_pins [$gate getName]/CLK}] \
    -buffer_name tile_clock_root -net_name tile_clock_root -location [list $gate_x $gate_y]]

set branches {}
set longest 0
foreach tile [tile_instances] gate $tile_gates {
    set pin_box [[$tile findITerm clk] getBBox]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set chain_y [expr {[microns [$pin_box yMax]] + 1.5}]
    lassign [lmap value [$gate getLocation] {microns $value}] start_x start_y
    set length [expr {abs($pin_x - $start_x) + abs($start_y - $chain_y)}]
    set longest [expr {max($longest, $length)}]
    lappend branches [list $tile $pin_x $chain_y $start_x $start_y $length]
}
set stage_length 80.0
set stages [expr {int(ceil($longest / $stage_length))}]

# the point at a distance along gate, corner, turn and pin
proc branch_point {distance start_x start_y chain_y turn_x pin_x} {
    set rise [expr {abs($start_y - $chain_y)}]
    if {$distance <= $rise} {
        return [list $start_x [expr {$start_y + ($chain_y - $start_y) * $distance / max($rise, 1e-9)}]]
    }
    set distance [expr {$distance - $rise}]
    set out [expr {abs($turn_x - $start_x)}]
    if {$distance <= $out} {
        return [list [expr {$start_x + ($turn_x > $start_x ? $distance : -$distance)}] $chain_y]
    }
    set distance [expr {$distance - $out}]
    return [list [expr {$turn_x + ($pin_x > $turn_x ? $distance : -$distance)}] $chain_y]
}

foreach branch $branches {
    lassign $branch tile pin_x chain_y start_x start_y length
    set away [expr {$pin_x < $start_x ? 1 : -1}]
    set turn_x [expr {$start_x + $away * ($longest - $length) / 2}]
    set load [get_pins [$tile getName]/clk]
    for {set stage $stages} {$stage >= 0} {incr stage -1} {
        set point [branch_point [expr {$longest * $stage / $stages}] $start_x $start_y $chain_y $turn_x $pin_x]
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $load] \
            -buffer_name [$tile getName]_clock -net_name [$tile getName]_clock -location $point]
        set load [get_pins [instance_name $buffer]/A]
    }
    puts [format "[$tile getName]: %d buffers over %.1f um, %.1f um of detour" [expr {$stages + 1}] $longest \
        [expr {$longest - $length}]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A stage that turns back is shorter than its buffers' distance along the
# branch, so the branches still differ by some picoseconds, which BUFx4
# after the gates take up.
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
# The tiles' registers are clocked the tile's insertion delay after the
# tile's clock pin, which is about 230 ps at the slow corner and 124 ps at
# the fast one. The register tree alone is far earlier, so it gets buffers
# in the trunk below the clk port, where every register path of the clock
# shares them. The port budgets in the constraints follow the tree from
# here on.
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
repair_timing -setup -setup_margin 10
# The platform keeps its weak xp cells out. Hold repair may use its delay
# cells, which give three to four times a small buffer's delay. Some of them
# then drive more than their slew limit allows, which the second repair of
# the limits mends, with a last hold repair behind it.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
set_dont_use $hold_cells
repair_design
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_stage 7_cts

save_top_stage 7_cts
