# Tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source flow/common/load.tcl
source flow/tile/settings.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# South band
#
# Every other pair of M5 straps stops above the south band, so the band has
# straps at twice the pitch and its M5 tracks stay free for the edge pins'
# wires. The rails there still reach a strap pair every 5.4 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_top [expr {[$core yMin] + round($south_band * $dbu)}]
set pitch [expr {round($strap_pitch * $dbu)}]
set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
            set column [expr {($x_mid - [$core xMin] - round($strap_offset * $dbu)) / $pitch}]
            if {$column % 2 == 0 || [$box yMin] >= $band_top} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] in {M1}} continue
                if {[$box yMax] > $band_top} continue
                odb::dbSBox_destroy $box
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M3 M4 M5}} continue
                if {$layer ne "M5" && [$box yMax] > $band_top} continue
                if {[$box yMax] > $band_top} {
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $band_top \
                        [$box xMax] [$box yMax] [$box getWireShapeType] [$box getDirection]
                }
                odb::dbSBox_destroy $box
            }
            incr trimmed
        }
    }
}
puts "trimmed $trimmed M5 strap shapes and vias in the south band"

check_power_grid -net VDD -error_file $::env(FLOW_REPORTS)/pdn_VDD.rpt
check_power_grid -net VSS -error_file $::env(FLOW_REPORTS)/pdn_VSS.rpt

write_db $::env(FLOW_OUT)
