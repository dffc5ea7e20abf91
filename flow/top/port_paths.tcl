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
