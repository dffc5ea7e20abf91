# Flat setup and hold of one mode at one corner, with the worst paths that
# cross a tile's boundary

source checks/flat_load.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tiles [load_flat $corner]
check_annotation
read_mode $::env(FLAT_SDC)

# The timer leaves a register without a clock untimed, so every register
# must see one.
with_output_to_variable unclocked {check_setup -verbose -no_clock}
if {[string trim $unclocked] ne ""} {
    fail "registers without a clock: [string range [string trim $unclocked] 0 400]"
}

# The register whose clock the port budgets count from, where the
# constraints use the sign-off command's at_mean_arrival
if {[info commands at_mean_arrival] ne ""} {
    foreach clock {clk axi_clk} {
        set reference [lindex [at_mean_arrival $clock] end]
        if {[catch {get_full_name $reference} name]} {
            set name "none, the clock is ideal"
        }
        puts "port reference of $clock: $name"
    }
}

# Totals
set summary [list mode $mode corner $corner]
foreach {check side} {setup max hold min} {
    set endpoints [sta::endpoint_violation_count $side]
    lappend summary ${check}_wns [format %.2f [worst_slack -$side]] \
        ${check}_tns [format %.2f [total_negative_slack -$side]] ${check}_violations $endpoints
}

# Boundary paths
#
# A path that crosses a tile's boundary passes one of its pins, so the
# tiles' pins, clock pins aside, are the through points.
set boundary {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        if {[get_full_name $pin] ne "$tile/clk"} {
            lappend boundary $pin
        }
    }
}
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no $check path crosses a tile boundary"
    }
    set worst [lindex $paths 0]
    lappend summary ${check}_boundary [format %.2f [get_property $worst slack]] \
        ${check}_boundary_from [get_full_name [get_property $worst startpoint]] \
        ${check}_boundary_to [get_full_name [get_property $worst endpoint]]
}
puts "summary [join $summary]"

puts "\nWorst paths across a tile boundary"
report_checks -path_delay max -through $boundary -group_path_count 10 -format end
report_checks -path_delay min -through $boundary -group_path_count 10 -format end
report_checks -path_delay max -through $boundary -digits 2
report_checks -path_delay min -through $boundary -digits 2

puts "\nWorst paths"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
