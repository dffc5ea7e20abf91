# Tile abstract and timing view for the top, one corner a session

source flow/common/load.tcl

set corner $::env(TOP_ABSTRACT_CORNER)
set out_dir $::env(TOP_TILE_VIEWS)
file mkdir $out_dir

# One corner only: with two loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
set corner_tag [dict get {slow SS fast FF} $corner]
foreach file [liberty_files $corner_tag $::env(TILE_VT) {}] {
    read_liberty $file
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(TILE_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_db $::env(TILE_DB)

# Constraints without a driving cell on the clock port. Its delay would go
# into every arc of the view (about 25 ps), while at the top the clock comes
# from the top's own tree.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach port [all_inputs] {
        lappend clock_ports [get_full_name $port]
    }
    foreach port [all_inputs -no_clocks] {
        set clock_ports [lsearch -all -inline -not -exact $clock_ports [get_full_name $port]]
    }
    foreach port [lindex $args end] {
        if {[get_full_name $port] in $clock_ports} {
            puts "no driving cell on clock port [get_full_name $port]"
            return
        }
    }
    sdc_set_driving_cell {*}$args
}
read_constraints $::env(TILE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_wire_values
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name minotaur_tile_$corner -cell_name minotaur_tile $out_dir/minotaur_tile.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/minotaur_tile.lef
}
