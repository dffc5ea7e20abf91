# Hold repair of the top, the dq_* outputs left to sign-off

# The port budgets count from a reference register's clock arrival. For an
# output's hold check this timer takes that register's late arrival, and
# sign-off's timer its early one, 62 ps sooner at FF on release 1.1. At the
# dq_* outputs sign-off has read hold 60 to 90 ps better than this timer on
# every layout (power-02, top-07), and padding them to the flow's margin took
# four delay cells a wire. Their hold is therefore not repaired here, and
# sign-off's hold check at FF judges it. Their setup is repaired as every
# other path's, where this timer is the pessimistic one.
set signoff_ports {dq_*}

proc without_port_hold {command} {
    global signoff_ports
    set_false_path -hold -to [get_ports $signoff_ports]
    uplevel 1 $command
    unset_path_exceptions -hold -to [get_ports $signoff_ports]
}

proc repair_hold {margin args} {
    without_port_hold [list repair_timing -hold -hold_margin $margin {*}$args]
}

# Worst hold slack of the top's own paths
proc worst_own_hold {} {
    without_port_hold {set ::own_hold [worst_slack -min]}
    return $::own_hold
}

# Hold buffers behind the input ports
#
# The tree stage pads the inputs' hold against the clock arrivals that it
# estimates, and the ECO stage sets the trunk delays again on extracted wires.
# On release 1.2's first layout four delay cells stayed on pg_addr[6] with
# 65 ps of hold to spare at FF, and the path's setup at SS read -6.3 ps in
# flat timing. The ECO stage therefore takes these buffers out and repairs the
# inputs' hold again. Their nets are rerouted with the round's.
proc strip_input_hold {} {
    set block [ord::get_db_block]
    set removed 0
    foreach port [get_ports -filter "direction == input" {pg_* s_axi_* scan_in* tms tdi}] {
        set pending [list [$block findNet [get_full_name $port]]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {[string match hold* [$inst getName]]} {
                    foreach load [$output getITerms] {
                        if {[$load isInputSignal]} {
                            $load disconnect
                            $load connect $net
                        }
                    }
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $output
                    lappend ::removed_delay_nets $net
                    lappend pending $net
                    incr removed
                } else {
                    lappend pending $output
                }
            }
        }
    }
    puts "$removed hold buffers taken off the input ports"
}
