# Scan swap: every flip-flop on clk becomes its scan twin, SE on scan_en

source flow/common/load.tcl
source flow/tile/settings.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# registers that the clock reaches, by the timer
set clocked {}
foreach pin [all_registers -clock clk -clock_pins] {
    dict set clocked [[sta::sta_to_db_inst [$pin instance]] getName] 1
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$master getName]
    if {[string match ICG* $name] || [string match SDFH* $name]} continue
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $name -> kind vt]} {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    if {![dict exists $clocked [$inst getName]]} {
        lappend refused "[$inst getName] ($name, not on clk)"
        continue
    }
    set twin [$db findMaster [dict get $scan_cell_map $kind]_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin of $name" }

    # The twin has two more pins, so it replaces the cell under the same name.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Every flip-flop must be in a chain, so anything left over stops the flow.
if {[llength $refused]} {
    error "flip-flops without a scan twin:\n[join $refused \n]"
}
puts "swapped $swapped flip-flops for SDFH"

global_connect
check_supply_pins

write_db $::env(FLOW_OUT)
