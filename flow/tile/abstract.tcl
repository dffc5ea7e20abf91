# Tile abstract and timing view of one corner, from the final database

source flow/common/load.tcl

set corner $::env(FLOW_CORNER)

# One corner a session. With two loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the top.
foreach file [liberty_files $corner $::env(FLOW_VT) {}] {
    read_liberty $file
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_db $::env(FLOW_IN)

# The clock port gets no driving cell here. Its delay would go into every
# arc of the view, while at the top the clock comes from the top's own tree.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    foreach port [lindex $args end] {
        if {[get_full_name $port] eq "clk"} {
            puts "no driving cell on the clock port"
            return
        }
    }
    sdc_set_driving_cell {*}$args
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set_wire_values
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_REPORTS)/abstract_$corner.spef
read_spef $::env(FLOW_REPORTS)/abstract_$corner.spef

write_timing_model -library_name minotaur_tile_$corner -cell_name minotaur_tile $::env(FLOW_LIB_OUT)
if {[info exists ::env(FLOW_LEF_OUT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF_OUT)
}
