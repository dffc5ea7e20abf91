# Pictures of the routed top: the whole die with its signal wires, and the
# centre channel with the spine band below it at a finer scale

source flow/common/load.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef $::env(TOP_TILE_VIEWS)/minotaur_tile.lef
read_def $::env(TOP_DEF)

# Signal wires and macros, without the grid and the fill, which would hide
# them
proc draw {} {
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    save_image -resolution [expr {$width / 2000.0}] [file normalize $::env(TOP_IMAGE)]

    set middle [expr {$width / 2}]
    set area [list [expr {$middle - 60}] 0 [expr {$middle + 60}] [expr {$height / 2}]]
    save_image -area $area -resolution 0.15 [file normalize [file rootname $::env(TOP_IMAGE)]_centre.png]
}
gui::show draw false
