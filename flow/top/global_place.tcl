# Top global placement, timing driven, with regions for the spine and the
# tile clock gates

source flow/top/setup.tcl
source $::env(PNR_HOOKS)

open_top_stage 3_scan
pnr_noise_cures_off
set block [ord::get_db_block]
set core [$block getCoreArea]
set tiles [tile_instances]

proc module_prefix {name} {
    return [string range $name 0 [expr {[string last . $name] - 1}]]
}

proc members_of {prefix} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix. [$inst getName]] == 0} {
            lappend members $inst
        }
    }
    return $members
}

proc most_common {names} {
    set counts {}
    foreach name $names {
        dict incr counts $name
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc add_region {name box members} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region %-14s %4d cells in %.1f %.1f %.1f %.1f" $name [llength $members] {*}$box]
}

# Spine groups
#
# A tile's branch registers are those that drive its inputs, together with
# the rest of their module. The head holds the registers that feed the
# branches and belong to no branch, with their clock gates. The response
# stage is left to the placer, which puts it nearer the register file.
set branch_members {}
set branch_cells {}
foreach tile $tiles {
    set inputs [get_pins -filter "direction == input" [$tile getName]/*]
    set drivers {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend drivers [module_prefix [$inst getName]]
        }
    }
    set members [members_of [most_common $drivers]]
    lappend branch_members $members
    foreach inst $members {
        dict set branch_cells [$inst getName] 1
    }
}

# Tile clock gates: the module of the gates that drive the tiles' clock
# pins, enable registers and all
set gate_modules {}
foreach tile $tiles {
    foreach iterm [[[$tile findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend gate_modules [lindex [split [[$iterm getInst] getName] .] 0]
        }
    }
}
set gate_members [members_of [most_common $gate_modules]]
set gate_cells {}
foreach inst $gate_members {
    dict set gate_cells [$inst getName] 1
}

set branch_inputs {}
foreach inst [concat {*}$branch_members] {
    if {[[$inst getMaster] isSequential]} {
        lappend branch_inputs {*}[get_pins -quiet [$inst getName]/D]
    }
}
set head {}
set head_cells {}
foreach cell [get_fanin -to $branch_inputs -startpoints_only -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
        continue
    }
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isSequential] && ![$master isBlock] && ![dict exists $branch_cells $name]
        && ![dict exists $gate_cells $name] && ![dict exists $head_cells $name]} {
        lappend head $inst
        dict set head_cells $name 1
    }
}
foreach inst $head {
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        set gate [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]
            && ![dict exists $head_cells [$gate getName]]} {
            lappend head $gate
            dict set head_cells [$gate getName] 1
        }
    }
}

# Logic between the head and the branch registers, mostly the inverters that
# keep the scan flip-flops' polarity, joins the branch whose registers it
# feeds, or the head where it feeds several branches. Left out of the groups,
# the placer kept it out of the spine band's regions and put it in the north
# band, and every spine net then climbed over the tile row and back.
set spine_logic {}
foreach members $branch_members {
    set inputs {}
    foreach inst $members {
        if {[[$inst getMaster] isSequential]} {
            lappend inputs {*}[get_pins -quiet [$inst getName]/D]
        }
    }
    set found {}
    foreach cell [get_fanin -to $inputs -only_cells -flat] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $branch_cells $name] && ![dict exists $head_cells $name] && ![dict exists $gate_cells $name]} {
            lappend found $inst
            dict incr spine_logic $name
        }
    }
    lappend branch_logic $found
}
set shared_logic 0
foreach members $branch_members found $branch_logic index [lsearch -all $branch_members *] {
    set own {}
    foreach inst $found {
        if {[dict get $spine_logic [$inst getName]] == 1} {
            lappend own $inst
        } elseif {![dict exists $head_cells [$inst getName]]} {
            lappend head $inst
            dict set head_cells [$inst getName] 1
            incr shared_logic
        }
    }
    lset branch_members $index [concat $members $own]
}
puts "spine logic: [dict size $spine_logic] cells, $shared_logic of them shared by several branches"

# Regions
#
# The head sits in the spine band under the centre channel, each branch
# under its own tile, and the gates at the middle of the north band's
# south edge, where the clock root is.
set middle [expr {[llength $tiles] / 2}]
set centre_x [microns [expr {([[[lindex $tiles [expr {$middle - 1}]] getBBox] xMax] + [[[lindex $tiles $middle] getBBox] xMin]) / 2}]]
set spine_bottom [microns [$core yMin]]
set spine_top [expr {[microns [[[lindex $tiles 0] getBBox] yMin]] - 1.08}]
set north_bottom [expr {[microns [[[lindex $tiles 0] getBBox] yMax]] + 1.08}]
set head_half_width 20.0

add_region spine_head [list [expr {$centre_x - $head_half_width}] $spine_bottom \
    [expr {$centre_x + $head_half_width}] $spine_top] $head
foreach tile $tiles members $branch_members {
    set x1 [microns [[$tile getBBox] xMin]]
    set x2 [microns [[$tile getBBox] xMax]]
    if {$x2 > $centre_x - $head_half_width && $x2 < $centre_x} {
        set x2 [expr {$centre_x - $head_half_width}]
    }
    if {$x1 < $centre_x + $head_half_width && $x1 > $centre_x} {
        set x1 [expr {$centre_x + $head_half_width}]
    }
    add_region spine_[$tile getName] [list $x1 $spine_bottom $x2 $spine_top] $members
}
add_region tile_gates [list [expr {$centre_x - 12.0}] $north_bottom [expr {$centre_x + 12.0}] [expr {$north_bottom + 6.0}]] \
    $gate_members

global_placement -timing_driven -density 0.6

# The regions only steer global placement. The legalizer would keep every
# cell outside a group out of its region as well, and push the spine band's
# buffers into the north band, so they go before legalization.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_to_file 4_gpl_timing.rpt {
    report_worst_slack -max
    report_tns
}

save_top_stage 4_gpl
