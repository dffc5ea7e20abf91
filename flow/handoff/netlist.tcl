# Final netlist of one level, from its final database

read_db $::env(HANDOFF_DB)

# Filler, decap and tap cells have no function and no simulation model, so
# they stay out, as in the gate-level runs.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

set block [ord::get_db_block]
set written 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $physical} {
        incr written
    }
    if {[$master isBlock]} {
        dict incr macros [$master getName]
    }
}
puts "[$block getName]: $written instances written, macros $macros"
