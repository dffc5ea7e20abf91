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
# column delays count them. A BUFx2 of the regular threshold drives a port's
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
# The tile clock gates come off too, and go onto the taps of the tree below.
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

# Clock network of clk
#
# One tree of BUFx12f stages carries clk from the port to a tap beside each
# tile's clock pin (doc/plan.rst, Clock distribution). It pairs the taps by
# neighbours, so every path from the root to a tap has the same stages, the
# same wire and the same loads, and the taps stay together at every corner.
# A tap drives its tile's clock gate and the root of its column, the spine's
# branch under the tile. A path between a tile and its branch then shares
# its clock down to the tap, and the crosstalk bound can only move what
# lies below it. The rest of clk's registers, in the middle of the die,
# hang from the tree's top node. The tree builder builds only below the
# column and centre roots.
set tile_pins {}
foreach tile [tile_instances] {
    set box [[$tile findITerm clk] getBBox]
    lappend tile_pins [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMax]]]
}
set tap_y [expr {[lindex $tile_pins 0 1] + 1.5}]
set stage_length 150.0
set level_rise 4.0

# Columns
#
# The spine's branch under a tile is that tile's column. Every other
# register and gate of clk, in the middle of the die, goes to the centre
# root at the top of the tree.
set column_sinks [lrepeat [llength $tile_pins] {}]
set centre_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set pin [get_pins [pin_name $iterm]]
    if {[regexp {^u_spine\.g_branch\\?\[(\d+)\\?\]\.} [[$iterm getInst] getName] -> column]} {
        lset column_sinks $column [concat [lindex $column_sinks $column] [list $pin]]
    } else {
        lappend centre_sinks $pin
    }
}

# Register roots, one a column beside its tap, and one at the centre
set register_roots {}
foreach pin $tile_pins sinks $column_sinks {
    set x [lindex $pin 0]
    if {![llength $sinks]} {
        error "no register of clk in the column at x $x"
    }
    set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $sinks \
        -buffer_name clock_column_root -net_name clock_column -location [list $x [expr {$tap_y + 1.5}]]]
    lappend register_roots [instance_name $root]
    puts [format "column at x %.1f: %d clock pins" $x [llength $sinks]]
}
set centre_x [expr {([lindex $tile_pins 0 0] + [lindex $tile_pins end 0]) / 2.0}]
set centre_root [instance_name [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $centre_sinks \
    -buffer_name clock_centre_root -net_name clock_centre -location [list $centre_x [expr {$tap_y + 1.5}]]]]
puts [format "centre at x %.1f: %d clock pins" $centre_x [llength $centre_sinks]]

# Tile gates beside the tile pins, on the clock net until the taps take them
set ends {}
foreach tile [tile_instances] gate $tile_gates pin $tile_pins root $register_roots {
    lassign $pin pin_x pin_y
    $gate setLocation [dbu $pin_x] [dbu $tap_y]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $clock_net
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list [get_pins [$tile getName]/clk]] \
        -buffer_name [$tile getName]_clock_pin -net_name [$tile getName]_clock_pin -location [list $pin_x $tap_y]
    lappend ends [list $pin_x [list [get_pins [$gate getName]/CLK] [get_pins $root/A]]]
}

# A stage that drives the loads from x, with repeaters where the way to a
# load is longer than a stage
proc tree_stage {name x y loads} {
    global stage_length
    set inputs {}
    foreach {load_x pins} $loads {
        set distance [expr {abs($load_x - $x)}]
        set repeaters [expr {int(ceil($distance / $stage_length)) - 1}]
        for {set step $repeaters} {$step >= 1} {incr step -1} {
            set at [expr {$x + ($load_x - $x) * $step / ($repeaters + 1)}]
            set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins \
                -buffer_name ${name}_repeater -net_name ${name}_repeater -location [list $at $y]]
            set pins [list [get_pins [instance_name $buffer]/A]]
        }
        lappend inputs {*}$pins
    }
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $inputs \
        -buffer_name $name -net_name $name -location [list $x $y]]
    return [get_pins [instance_name $buffer]/A]
}

# A point at a distance along a polyline
proc loop_point {points distance} {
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

# Taps, then pairs of neighbours up to the root. Each level runs in a row of
# its own, 4 um above the one below: on one row the arms of three levels
# ran side by side over 150 um and coupled 30 to 49% of their capacitance,
# a third of it to each other.
set level 0
set nodes {}
foreach end $ends {
    lassign $end x pins
    lappend nodes $x [tree_stage clock_tap $x $tap_y [list $x $pins]]
}
while {[llength $nodes] > 2} {
    incr level
    set y [expr {$tap_y + $level_rise * $level}]
    set upper {}
    foreach {x0 pin0 x1 pin1} $nodes {
        set x [expr {($x0 + $x1) / 2.0}]
        set loads [list $x0 [list $pin0] $x1 [list $pin1]]
        if {[llength $nodes] == 4} {
            [[ord::get_db_block] findInst $centre_root] setLocation [dbu $x] [dbu [expr {$y + 1.5}]]
            lappend loads $x [list [get_pins $centre_root/A]]
        }
        lappend upper $x [tree_stage clock_trunk_$level $x $y $loads]
    }
    set nodes $upper
}
lassign $nodes root_x root_pin
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {[microns [$port_box yMin]] - 2.0}]
set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $root_pin] \
    -buffer_name clock_trunk_root -net_name clock_trunk_root -location [list $root_x $port_y]]
puts [format "clk tree: root at x %.1f, %d levels of pairs to %d taps" $root_x $level [llength $ends]]

# The tree builder moves cells of the clock network toward their loads, the
# taps and trunk stages too, which breaks the tree's symmetry. Held FIRM
# they stay where the floorplan puts them, once legal.
detailed_placement
set held 0
foreach inst [$block getInsts] {
    if {[regexp {^(clock_trunk|clock_tap|clock_column_root|clock_centre|u_tile_\d+_clock_pin)} [$inst getName]]
            || [lsearch -exact $tile_gates $inst] >= 0} {
        $inst setPlacementStatus FIRM
        incr held
    }
}
puts "$held cells of the clk tree held in place"

# Local trees below the register roots
#
# The builder sees each register root as the source of a clock of its own,
# so that it builds nothing above the roots and balances the gated branches
# below each one. The clocks of the constraints come back afterwards.
delete_clock [all_clocks]
set index 0
foreach root [concat $register_roots [list $centre_root]] {
    create_clock -name clock_column_$index -period 909 [get_pins $root/Y]
    incr index
}
create_clock -name axi_clk -period 1818 [get_ports axi_clk]
create_clock -name tck -period 40000 [get_ports tck]
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_R \
    -sink_clustering_size $::env(TOP_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(TOP_CLUSTER_DIAMETER) \
    {*}[pnr_clock_tree_bounds 25 70 45]
report_cts -out_file $reports_dir/7_cts_tree.rpt
delete_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)

# The register tree of axi_clk hangs at the end of a branch with the stages
# and the wire of the clk tree's way from the port to the centre root, laid
# out as a loop along the north band, and delay buffers of its own, so that
# it keeps with clk at both corners.
set axi_net [$block findNet axi_clk]
if {[llength [$axi_net getITerms]] != 1} {
    error "the axi_clk port net has [llength [$axi_net getITerms]] pins after the tree, not its root buffer alone"
}
set axi_load [get_pins [pin_name [lindex [$axi_net getITerms] 0]]]
set axi_box [[lindex [$axi_net getBTerms] 0] getBBox]
set axi_x [microns [$axi_box xMin]]
set axi_y [expr {[microns [$axi_box yMin]] - 2.0}]

# The clk tree's way from the port to the centre root: stages and wire
set stages 1
set way 0
set inst [[ord::get_db_block] findInst $centre_root]
while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        break
    }
    lassign [$inst getLocation] x0 y0
    lassign [[$driver getInst] getLocation] x1 y1
    set way [expr {$way + abs($x1 - $x0) + abs($y1 - $y0)}]
    set inst [$driver getInst]
    incr stages
}
set way [microns $way]

# The loop runs west along the band and back a row lower, over rows that hold
# no registers, to end beside the port.
set loop_run [expr {($way - 10.0) / 2}]
set loop [list [list $axi_x $axi_y] [list [expr {$axi_x - $loop_run}] $axi_y] \
    [list [expr {$axi_x - $loop_run}] [expr {$axi_y - 10.0}]] [list $axi_x [expr {$axi_y - 10.0}]]]
set load $axi_load
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set point [loop_point $loop [expr {$way * $stage / ($stages - 1)}]]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $load] \
        -buffer_name axi_clk_branch -net_name axi_clk_branch -location $point]
    set load [get_pins [instance_name $buffer]/A]
}
puts [format "axi_clk branch: %d buffers over %.1f um, as the clk tree's way to the centre root" $stages $way]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Column delays
#
# Below each tap the column's register tree is shallower than the tile's
# side (its gate, pin buffer and own tree), so the column gets BUFx4 buffers
# right below the tap, and the centre more of them below the top node. Those
# are cell delay on short wires, which the crosstalk bound hardly moves. The
# port budgets in the constraints follow the tree from here on. The tree
# builder's estimate of the tree's wire is about three times slow, so the
# ECO sets these delays again on the extracted wires.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_tiles
balance_columns
balance_centre
balance_axi_clk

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
