# Hand-off abstract, netlist and one timing view of the top, from its final database

source flow/common/load.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# One corner a session, so that each view keeps its own clock-to-output delays
foreach file [liberty_files $corner $::env(HANDOFF_VT) {fakeram_256x128 fakeram_256x64}] {
    read_liberty $file
}
read_liberty $::env(HANDOFF_TILE_LIB)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(HANDOFF_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
read_lef $::env(HANDOFF_TILE_LEF)
read_db $::env(HANDOFF_DB)

# The clock ports get no driving cell here. Its delay would go into every arc
# of the view, while the chip drives the clocks from its own tree.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    foreach port [lindex $args end] {
        if {[get_full_name $port] in {clk axi_clk tck}} {
            puts "no driving cell on the clock port [get_full_name $port]"
            return
        }
    }
    sdc_set_driving_cell {*}$args
}
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name minotaur_dg_$corner -cell_name minotaur_dg $out/minotaur_dg_$corner.lib

# Abstract and netlist once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/minotaur_dg.lef
    write_verilog $out/minotaur_dg.v
}
