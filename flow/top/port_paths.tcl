# Hold repair of the top, the dq_* outputs left to sign-off

# The flow's timer and sign-off agree on the top's own hold paths within a
# few picoseconds, and the 10 ps margin covers that. At the dq_* outputs
# sign-off reads hold 70 to 90 ps better than this timer (power-02, top-07),
# which would pad them with four delay cells a wire. Their hold is therefore
# not repaired here, and sign-off's hold check at FF judges it.
set hold_ports {dq_*}

proc without_port_hold {command} {
    global hold_ports
    set_false_path -hold -to [get_ports $hold_ports]
    uplevel 1 $command
    unset_path_exceptions -hold -to [get_ports $hold_ports]
}

proc repair_hold {margin args} {
    without_port_hold [list repair_timing -hold -hold_margin $margin {*}$args]
}

# Worst hold slack of the top's own paths
proc worst_own_hold {} {
    without_port_hold {set ::own_hold [worst_slack -min]}
    return $::own_hold
}
