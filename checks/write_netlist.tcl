# Verilog netlist of a final layout, from its DEF

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Physical-only cells have no function and no model in simulation.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist of [[ord::get_db_block] getName]: [llength [[ord::get_db_block] getInsts]] instances in the layout"
