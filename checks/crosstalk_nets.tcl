# Nets for the pulse estimate of checks/crosstalk.py, listed from the func
# session at SS as sign-off reads the parasitics

# Clock nets, for their coupling shares and the pulse that a neighbour can
# couple onto them: traced from the clock ports through clock buffers and
# inverters (pin A) and clock gates (pin CLK), each listed with its class,
# its driver's cell and its loads' pin capacitance. Above the leaves a net
# drives another clock buffer, inverter or gate, or a tile's clock pin.
proc clock_net_class {name above} {
    global level
    if {!$above} {
        return leaves
    }
    if {$level eq "top" && [regexp {_branch|clock_root|_clock_pin|clock_trunk|clock_tap} $name]} {
        return trunks_and_branches
    }
    return tree_above_leaves
}

set pending {}
foreach port {clk axi_clk tck} {
    if {[llength [get_ports -quiet $port]]} {
        lappend pending [get_full_name [get_nets $port]]
    }
}
set seen {}
while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set net [get_nets $name]
    set above 0
    set driver none
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        set pin_name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "output"} {
            set driver $ref
            continue
        }
        if {$ref eq $::env(XT_TILE)} {
            set above 1
            continue
        }
        set out ""
        if {[regexp {^(BUF|INV|HB)} $ref] && $pin_name eq "A"} {
            set out [get_pins [get_full_name $cell]/Y]
        } elseif {[string match ICG* $ref] && $pin_name eq "CLK"} {
            set out [get_pins [get_full_name $cell]/GCLK]
        }
        if {$out ne ""} {
            set above 1
            set out_net [get_nets -quiet -of_objects $out]
            if {[llength $out_net]} {
                lappend pending [get_full_name $out_net]
            }
        }
    }
    if {$driver eq "none"} {
        set driver port
    }
    sta::redirect_string_begin
    report_net -digits 5 $name
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap]} {
        fail "unreadable net report of $name"
    }
    puts "clocknet [clock_net_class $name $above] $name $driver $pin_cap"
}

# Data nets into registers, clock gates, SRAMs and tiles, each listed once
# with the classes of its loads, its driver's cell and pin, and its loads'
# pin capacitance. A scan flip-flop's SI is a data pin, since it is what the
# flip-flop takes in shift mode, and its SE an enable, since it picks D or
# SI at every edge. Clock nets were listed above and are left out here.
set register_pins {
    D register_data SI register_data SE register_enable
    SETN set_reset RESETN set_reset SET set_reset RESET set_reset
}
set data_loads {}
set unconnected {}

proc add_load {pin class} {
    global data_loads unconnected seen
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        lappend unconnected [get_full_name $pin]
        return
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
        return
    }
    if {![dict exists $data_loads $name] || $class ni [dict get $data_loads $name]} {
        dict lappend data_loads $name $class
    }
}

foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin_name {ENA SE} {
        add_load [get_pins [get_full_name $cell]/$pin_name] register_enable
    }
}
foreach cell [all_registers -cells] {
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref] || [string match fakeram* $ref] || $ref eq $::env(XT_TILE)} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name eq "CLK"} {
            continue
        }
        if {![dict exists $register_pins $pin_name]} {
            fail "no pulse class for pin $pin_name of [get_full_name $cell] ([get_property $cell ref_name])"
        }
        add_load $pin [dict get $register_pins $pin_name]
    }
}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    foreach pin [get_pins -filter "direction == input" [get_full_name $cell]/*] {
        add_load $pin sram_inputs
    }
}
foreach tile $tiles {
    foreach pin [get_pins -filter "direction == input" $tile/*] {
        add_load $pin tile_inputs
    }
}

foreach {name classes} $data_loads {
    set net [get_nets $name]
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers "[get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name]"
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        lappend drivers "port [get_full_name $port]"
    }
    if {[llength $drivers] != 1} {
        fail "data net $name has [llength $drivers] drivers"
    }
    sta::redirect_string_begin
    report_net -digits 5 $name
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap]} {
        fail "unreadable net report of $name"
    }
    puts "datanet [join $classes ,] $name [lindex $drivers 0] $pin_cap"
}
puts "datanets [dict size $data_loads] unconnected [llength $unconnected] [lrange $unconnected 0 4]"
