# Pictures of the clock network of the routed top over the faint layout,
# its nets coloured by their routing rule and its buffers and clock gates
# marked: the whole die, and its centre

source flow/common/load.tcl

# The slow libraries tell the buffers, inverters and clock gates apart.
define_corners slow
foreach file [liberty_files SS $::env(TOP_VT) {fakeram_256x128 fakeram_256x64}] {
    read_liberty -corner slow $file
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef $::env(TOP_TILE_VIEWS)/minotaur_tile.lef
set tile_lib [lindex [[ord::get_db] getLibs] end]
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set image_width 2400
set label_size 18
set margin 10.0
set die_area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]

# tiles and macros
set tiles {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getLib] eq $tile_lib} {
        lappend tiles $inst
    } else {
        lappend macros $inst
    }
}
if {![llength $tiles] || ![llength $macros]} {
    error "[llength $tiles] tiles and [llength $macros] other macros in $::env(TOP_DEF)"
}

# Clock network
#
# The network of a clock port runs from its net through buffers, inverters
# and clock gates, a gate being a cell whose clock pin does not clock a
# register. The walk is needed because the DEF marks only part of the
# network as clock nets: the branches from the tile clock gates through
# their delay buffers to the tiles' clock pins are plain signal nets.
proc clock_kind {iterm} {
    global kinds
    set mterm [$iterm getMTerm]
    set master [$mterm getMaster]
    set key [$master getName]/[$mterm getName]
    if {[info exists kinds($key)]} {
        return $kinds($key)
    }
    set kinds($key) none
    if {[$master isBlock]} {
        return none
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell eq ""} {
        error "no library cell for [$master getName]"
    }
    if {[$cell is_buffer] || [$cell is_inverter]} {
        set kinds($key) buffer
    } else {
        set port [get_lib_pins */$key]
        if {[get_property $port is_clock] && ![get_property $port is_register_clock]} {
            set kinds($key) gate
        }
    }
    return $kinds($key)
}

# A clock port's own net is a plain signal net where the tree starts with
# buffers that the flow placed, so a port is a root when its net is a clock
# net or its buffers lead to one.
proc reaches_clock {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [clock_kind $iterm] ne "buffer"} continue
            set next [[$iterm getInst] findITerm Y]
            if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                lappend pending [$next getNet]
            }
        }
    }
    return 0
}

set roots {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || ![reaches_clock $net]} continue
    set root [$bterm getName]
    lappend roots $root
    set nets($root) [list $net]
    set reached([$net getName]) 1
    set buffers($root) {}
    set gates($root) {}
    for {set i 0} {$i < [llength $nets($root)]} {incr i} {
        foreach iterm [[lindex $nets($root) $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set kind [clock_kind $iterm]
            if {$kind eq "none"} continue
            set inst [$iterm getInst]
            lappend ${kind}s($root) $inst
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL" || [info exists reached([$next getName])]} continue
                set reached([$next getName]) 1
                lappend nets($root) $next
            }
        }
    }
    puts "clock $root: [llength $nets($root)] nets, [llength $buffers($root)] buffers and inverters, [llength $gates($root)] clock gates"
}
if {![llength $roots]} {
    error "no port drives a clock net in $::env(TOP_DEF)"
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![info exists reached([$net getName])]} {
        error "clock net [$net getName] is not reached from a clock port"
    }
}

# The taps of clk's tree and the roots of the register trees below them
set taps {}
set tree_roots {}
foreach inst [$block getInsts] {
    if {[string match clock_tap* [$inst getName]]} {
        lappend taps $inst
    } elseif {[regexp {^clock_(column|centre)_root} [$inst getName]]} {
        lappend tree_roots $inst
    }
}
if {![llength $taps]} {
    error "no tap of the clk tree in $::env(TOP_DEF)"
}
set tap_colour "#ffd700"

# The nets are coloured by their routing rule: twice the width and
# spacing, twice the spacing, or the default rule. The GUI's highlight
# groups have fixed colours, and the key names them.
set buffer_colour "#ff5050"
set gate_colour white
set rule_groups {clock_wide 2 clock_spaced 0 CTS_NDR_0 1 {} 3}
set rule_texts {clock_wide "twice the width and spacing" clock_spaced "twice the spacing" CTS_NDR_0 "twice the spacing, the tree builder's rule" {} "default rule"}
set highlight_colours {2 cyan 0 lime 3 magenta 1 yellow}
foreach rule [dict keys $rule_groups] {
    set ruled($rule) {}
}
foreach root $roots {
    foreach net $nets($root) {
        set rule [$net getNonDefaultRule]
        set rule_name [expr {$rule eq "NULL" ? "" : [$rule getName]}]
        if {![dict exists $rule_groups $rule_name]} {
            error "clock net [$net getName] has the unknown rule $rule_name"
        }
        lappend ruled($rule_name) $net
    }
}

# The centre: the two tiles nearest the middle of the die and every other
# macro, over the full height
set middle [expr {[$die xMin] + [$die dx] / 2}]
set by_distance {}
foreach inst $tiles {
    set box [$inst getBBox]
    lappend by_distance [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}] $inst]
}
set centre_insts $macros
foreach pair [lrange [lsort -integer -index 0 $by_distance] 0 1] {
    lappend centre_insts [lindex $pair 1]
}
set centre_left [$die xMax]
set centre_right [$die xMin]
foreach inst $centre_insts {
    set box [$inst getBBox]
    set centre_left [expr {min($centre_left, [$box xMin])}]
    set centre_right [expr {max($centre_right, [$box xMax])}]
}
set centre_area [list [expr {[ord::dbu_to_microns $centre_left] - $margin}] [lindex $die_area 1] \
    [expr {[ord::dbu_to_microns $centre_right] + $margin}] [lindex $die_area 3]]

# A name goes in the middle of its block where it fits. The others go at
# the height of their block's upper end, beside the outermost of these
# blocks on their side of the die, so that no name lies across the cells
# between two macros. Labels keep their size in pixels, so they are placed
# again for each scale.
proc label_blocks {insts microns_per_pixel} {
    global label_size middle
    set inside {}
    set beside {}
    set left_edge $middle
    set right_edge $middle
    foreach inst $insts {
        set box [$inst getBBox]
        set text_width [expr {0.7 * $label_size * [string length [$inst getName]] * $microns_per_pixel}]
        if {$text_width < 0.9 * [ord::dbu_to_microns [$box getDX]]} {
            lappend inside $inst
        } else {
            lappend beside $inst
            if {[$box xMin] + [$box xMax] < 2 * $middle} {
                set left_edge [expr {min($left_edge, [$box xMin])}]
            } else {
                set right_edge [expr {max($right_edge, [$box xMax])}]
            }
        }
    }
    foreach inst $inside {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color white -size $label_size [$inst getName]
    }
    set gap [expr {4 * $microns_per_pixel}]
    foreach inst $beside {
        set box [$inst getBBox]
        set y [expr {[ord::dbu_to_microns [$box yMax]] - $label_size * $microns_per_pixel}]
        if {[$box xMin] + [$box xMax] < 2 * $middle} {
            set position [list [expr {[ord::dbu_to_microns $left_edge] - $gap}] $y]
            set anchor "right center"
        } else {
            set position [list [expr {[ord::dbu_to_microns $right_edge] + $gap}] $y]
            set anchor "left center"
        }
        add_label -position $position -anchor $anchor -color white -size $label_size [$inst getName]
    }
}

proc mark {insts colour size glyph} {
    foreach inst $insts {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color $colour -size $size $glyph
    }
}

# Key in the upper right corner of the picture
proc key {area microns_per_pixel} {
    global roots nets buffers gates highlight_colours margin buffer_colour gate_colour
    set x [expr {[lindex $area 2] - $margin - 10 * $microns_per_pixel}]
    set y [expr {[lindex $area 3] - $margin - 16 * $microns_per_pixel}]
    set step [expr {24 * $microns_per_pixel}]
    set buffer_count 0
    set gate_count 0
    global ruled rule_groups rule_texts
    dict for {rule group} $rule_groups {
        set colour [dict get $highlight_colours $group]
        add_label -position [list $x $y] -anchor "right center" -color $colour -size 16 \
            "[dict get $rule_texts $rule], [llength $ruled($rule)] clock nets"
        set y [expr {$y - $step}]
    }
    foreach root $roots {
        incr buffer_count [llength $buffers($root)]
        incr gate_count [llength $gates($root)]
    }
    add_label -position [list $x $y] -anchor "right center" -color $buffer_colour -size 16 \
        "\u25cf $buffer_count clock buffers and inverters"
    set y [expr {$y - $step}]
    add_label -position [list $x $y] -anchor "right center" -color $gate_colour -size 16 \
        "\u25a0 $gate_count clock gates"
    global taps tree_roots tap_colour
    set y [expr {$y - $step}]
    add_label -position [list $x $y] -anchor "right center" -color $tap_colour -size 16 \
        "\u25bc [llength $taps] taps, \u25c6 [llength $tree_roots] roots of the register trees"
}

proc save {area path} {
    global tiles macros roots buffers gates image_width buffer_colour gate_colour taps tree_roots tap_colour
    set scale [expr {([lindex $area 2] - [lindex $area 0]) / $image_width}]
    gui::clear_labels
    foreach root $roots {
        mark $buffers($root) $buffer_colour 6 "\u25cf"
        mark $gates($root) $gate_colour 9 "\u25a0"
    }
    mark $taps $tap_colour 16 "\u25bc"
    mark $tree_roots $tap_colour 14 "\u25c6"
    label_blocks [concat $tiles $macros] $scale
    key $area $scale
    save_image -area $area -width $image_width [file normalize $path]
}

proc draw {} {
    global tiles macros roots nets die_area centre_area

    # Cells and signal wires faint, the grid and the fill hidden. Layer
    # colours are read as #RRGGBBAA.
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/*" color "#80808020"
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Pin Names" visible false
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true

    # blocks outlined by the selection
    foreach inst [concat $tiles $macros] {
        gui::selection_add_inst [$inst getName]
    }

    global ruled rule_groups
    dict for {rule group} $rule_groups {
        foreach net $ruled($rule) {
            gui::highlight_net [$net getName] $group
        }
    }

    save $die_area $::env(TOP_IMAGE)
    save $centre_area [file rootname $::env(TOP_IMAGE)]_centre.png
}
gui::show draw false
