# Pictures of the routed top with the tiles and SRAMs outlined and named
# over the dimmed cells and wires: the whole die, and its centre

source flow/common/load.tcl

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

# Signal ports get an arrow of their own outside the die edge that they sit
# on. The GUI draws its port markers in the colour of the pin layer, which
# is dimmed here with the wires, so they are hidden.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [list \
        [list [expr {$y - [$die yMin]}] $x [$die yMin] "top center" "\u25b2"] \
        [list [expr {[$die yMax] - $y}] $x [$die yMax] "bottom center" "\u25bc"] \
        [list [expr {$x - [$die xMin]}] [$die xMin] $y "right center" "\u25b6"] \
        [list [expr {[$die xMax] - $x}] [$die xMax] $y "left center" "\u25c0"]]
    lappend ports [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 end]
}
puts "[llength $tiles] tiles, [llength $macros] other macros, [llength $ports] signal ports"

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

proc label_ports {} {
    global ports
    foreach port $ports {
        lassign $port x y anchor arrow
        add_label -position [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -anchor $anchor -color "#ffa040" -size 8 $arrow
    }
}

proc save {area path} {
    global tiles macros image_width
    gui::clear_labels
    label_blocks [concat $tiles $macros] [expr {([lindex $area 2] - [lindex $area 0]) / $image_width}]
    label_ports
    save_image -area $area -width $image_width [file normalize $path]
}

proc draw {} {
    global tiles macros die_area centre_area

    # Cells and signal wires dimmed, the grid and the fill hidden. Layer
    # colours are read as #RRGGBBAA.
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/*" color "#80808028"
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Pin Names" visible false
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true

    # Highlight fills a block and the selection draws its outline.
    foreach inst $tiles {
        gui::highlight_inst [$inst getName] 7
        gui::selection_add_inst [$inst getName]
    }
    foreach inst $macros {
        gui::highlight_inst [$inst getName] 6
        gui::selection_add_inst [$inst getName]
    }

    save $die_area $::env(TOP_IMAGE)
    save $centre_area [file rootname $::env(TOP_IMAGE)]_centre.png
}
gui::show draw false
