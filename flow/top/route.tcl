# Top global and detailed routing, with repair on the global routes

source flow/top/setup.tcl
source flow/top/report.tcl
source flow/top/m7_room.tcl
source $::env(PNR_HOOKS)

set ::clock_tree_built 1
open_top_stage 7_cts
set_propagated_clock [all_clocks]
pnr_repair_effort
set block [ord::get_db_block]

# Clock nets above the leaves keep twice the minimum spacing from their
# neighbours, and the long stages of the tile branches and trunks twice the
# width too (design review S17).
source flow/common/clock_ndr.tcl
create_ndr -name clock_wide -spacing *2 -width *2
create_ndr -name clock_spaced -spacing *2
assign_clock_rules {clk axi_clk tck} {minotaur_tile} \
    {*_branch* clock_wide *clock_root* clock_wide *_clock_pin clock_wide clock_trunk* clock_wide clock_tap* clock_wide * clock_spaced}

# Signal nets whose pins span more than 30 um, the spine's, the tile
# branches' and the dq_* wires among them (about 4,600 nets), keep twice the
# minimum spacing from their neighbours on M1 to M6. That takes their
# coupling capacitance down where the crosstalk bound found the spine's paths
# slowest (runs/xtalk-02.rst), and below 60 um the bits of the buses into
# the spine head and the tiles, 40 to 50 um long and side by side, took
# coupled pulses over half the supply (runs/xtalk-08.rst). On M7 they keep
# the minimum spacing, since twice the spacing there for all of them did
# not route.
#
# Those that cross the tile row and end at a register's data or enable pin,
# a clock gate or an SRAM, where a coupled pulse can be captured (about 610
# nets), keep TOP_CROSSING_M7_SPACING times the minimum spacing on M7 too.
# Over the tiles M7 is the top's only routing layer, and the table words
# from the table reader down to the spine head cross there side by side:
# at the minimum spacing their coupled charge share was 0.59 on average and
# up to 0.83, against 0.35 and at most 0.58 where they ran on M3 and M5 at
# twice the spacing (runs/xtalk-10.rst). The M7 straps over the tile row
# near the centre channel are thinned to make room for them
# (flow/top/pdn.tcl, runs/xtalk-11.rst).
set long_net_span 30
set crossing_m7 $::env(TOP_CROSSING_M7_SPACING)
create_ndr -name long_spaced -spacing {M1:M6 *2 M7:M9 *1}
create_ndr -name long_crossing -spacing [list M1:M6 *2 M7:M9 *$crossing_m7]
proc captured_input {iterm} {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK clk}} {
        return 0
    }
    set master [[$iterm getInst] getMaster]
    return [expr {([$master isBlock] && [$master getName] ne "minotaur_tile") || [$master isSequential]
        || [string match ICG* [$master getName]]}]
}
set row_low 1e12
set row_high -1e12
foreach tile [tile_instances] {
    set row_low [expr {min($row_low, [[$tile getBBox] yMin])}]
    set row_high [expr {max($row_high, [[$tile getBBox] yMax])}]
}
set long_nets 0
set crossing_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    set captured 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
        if {!$captured && [captured_input $iterm]} {
            set captured 1
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$span <= $long_net_span} {
        continue
    }
    if {$captured && [tcl::mathfunc::min {*}$ys] < $row_low && [tcl::mathfunc::max {*}$ys] > $row_high} {
        $net setNonDefaultRule [$block findNonDefaultRule long_crossing]
        incr crossing_nets
    } else {
        $net setNonDefaultRule [$block findNonDefaultRule long_spaced]
        incr long_nets
    }
}
puts "long_spaced on $long_nets nets over $long_net_span um, long_crossing (M7 to M9 at *$crossing_m7) on $crossing_nets nets across the tile row"

# Global route, with M7 over the tile row counted as flow/top/m7_room.tcl
# says
set_tile_row_m7_room
global_route -congestion_report_file $reports_dir/8_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_grt_before_repair

# Repair on the global routes
#
# Setup and limits only. The clock arrivals that the timer takes from the
# global routes spread 150 ps wider than extraction shows, and a hold repair
# here put in 16,000 buffers, so hold waits for the extracted wires of the
# ECO stage. Setup is repaired with the signal layers' capacitance at what
# the crosstalk bound's late arrivals see on the spine's spaced nets, whose
# coupling is about 45% of their capacitance, so that drivers and repeaters
# are sized for the coupled load before the wires are laid. The ECO's bound
# round alone gained setup that its reroute then took back.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
pnr_cure_nets [glitch_sensitive_nets]
set_coupled_wire_values M2-M7 $::env(TOP_BOUND_WIRE_SCALE)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20
set_wire_values
estimate_parasitics -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/8_grt_congestion_repair.rpt
global_connect
check_supply_pins
estimate_parasitics -global_routing
report_stage 8_grt

# ASAP7's technology LEF has no antenna rules, so the repair and both checks
# are expected to find nothing.
repair_antennas
check_antennas -report_file $reports_dir/8_grt_antennas.rpt

# Detailed route
detailed_route -output_drc $reports_dir/8_route_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/8_route_antennas.rpt

save_top_stage 8_route
extract_for_timing $results_dir/8_route.spef
report_stage 8_route
