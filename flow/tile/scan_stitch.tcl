# Scan stitching by location, after global placement

source flow/common/load.tcl
source flow/tile/settings.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} { error "only $flop_count scan flip-flops" }

# Chains
#
# The flip-flops are cut into vertical bands of equal count, one chain each,
# west to east, so chain c sits nearest the c-th scan pin pair at the middle.
# Within a band the chain snakes up and down in slices of eight rows, which
# keeps every hop short.
set band_size [expr {int(ceil(double($flop_count) / $scan_chains))}]
set by_x [lsort -integer -index 1 $flops]
set slice [expr {round(8 * 0.270 * $dbu)}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $by_x [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set row [expr {$y / $slice}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    lappend chains $ordered
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Stitching
#
# Each SI takes the QN net of the flip-flop before it. The RTL ties the scan
# outputs low through a buffer, which gives way to a buffer from the last QN
# of the chain.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set record [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $record "# chain INDEX SCAN_IN SCAN_OUT LENGTH PARITY, then its flip-flops from scan_in to scan_out"
puts $record "# Every SDFH inverts from SI to QN, so scan_out shows scan_in inverted when PARITY is 1."
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set ordered [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan ports of chain $chain are missing" }

    set in_net [$scan_in getNet]
    foreach inst $ordered {
        [$inst findITerm SI] connect $in_net
        set in_net [[$inst findITerm QN] getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            [$inst findITerm QN] connect $in_net
        }
    }

    set out_net [$scan_out getNet]
    set old [driver_of $out_net]
    if {$old ne "NULL"} {
        set old_inst [$old getInst]
        $old disconnect
        odb::dbInst_destroy $old_inst
    }
    set last [lindex $ordered end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $out_net

    set names [lmap inst $ordered { $inst getName }]
    puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $ordered] [expr {[llength $ordered] % 2}]"
    puts $record [join $names \n]
}
close $record

# gates that only fed the old scan outputs
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {![llength $outputs]} continue
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

global_connect
check_supply_pins
check_constrained $::env(FLOW_REPORTS)/stitch_check_setup.rpt

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(FLOW_NETLIST_OUT)
write_db $::env(FLOW_OUT)
