# Options and checks of laypnr beyond OpenROAD's commands. The layout scripts
# reach them through these procs, so another router needs only this file.

# Bounds on the clock tree's skew and on the slew at its sinks, and the
# slew that its leaves aim at where that is given
proc pnr_clock_tree_bounds {max_skew sink_slew {slew_aim ""}} {
    set bounds [list -max_skew $max_skew -max_sink_slew $sink_slew]
    if {$slew_aim ne ""} {
        lappend bounds -max_slew $slew_aim
    }
    return $bounds
}

# The router's checker on the wires as they stand, markers into the report
proc pnr_check_routing {report} {
    detailed_route -check_only -output_drc $report
}

# Hold repair that pads only the ends under the margin. Without the option
# the repair also pads ends that meet it, to keep slack in hand: in the
# tile's ECO it put 258 hold buffers on 4 failing ends.
proc pnr_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair that goes on while area is cheap: the top's rows are mostly
# empty, and the repair's default price of area stopped it 40 ps short on
# the long spine wires.
proc pnr_repair_effort {} {
    set_effort high
    set_opt_config -area_per_period 20
}

# Options of setup repair that keep every cell that it does not resize or
# add where it stands: the repair otherwise moves cells along late paths,
# which changes the wires of the paths that another mode needs.
proc pnr_setup_keeps_places {} {
    return {-skip_cell_moves}
}

# Repair rounds on the routed database against extracted wires, with the
# router on every net that a round touches and late long nets moved to
# faster layers first; a round that loses is undone.
proc pnr_repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -rounds 6 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -hold_args [list -max_buffer_percent 60] -design_args [list -slew_margin 10]
}

# Noise cures
#
# The router's repair buffers nets against crosstalk on its own, and without
# the sign-off aim it does so on every net into or over a hardened block. On
# the top that put repeaters every 25 to 35 um along the spine and on every
# dq_* wire, for a noise check that no limit asks for. The cures stay off,
# and are run once a stage on the nets where a glitch does harm.
proc pnr_noise_cures_off {} {
    set_signoff_parts -noise_cures 0
}

# Limits repair with the noise cures on the given database nets alone.
# Every other signal net is held while it runs.
proc pnr_cure_nets {nets} {
    set block [ord::get_db_block]
    set wanted {}
    foreach net $nets {
        dict set wanted [$net getName] 1
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
                || [dict exists $wanted [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    set_signoff_parts -noise_cures 1
    repair_design
    set_signoff_parts -noise_cures 0
    foreach net $held {
        $net setDoNotTouch 0
    }
    puts "noise cures on [dict size $wanted] nets, [llength $held] held"
}
