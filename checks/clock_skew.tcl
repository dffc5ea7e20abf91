# Clock insertion delays of the flat top at one corner: the top's own
# registers, every tile's registers behind their root gates, the registers
# at the ports, and axi_clk against clk

source checks/flat_load.tcl

set corner $::env(FLAT_CORNER)
set tiles [load_flat $corner]
check_annotation
read_mode $::env(FLAT_SDC)

# Arrival of the rising edge midway between early and late, in ps
proc insertion {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc group {name pins} {
    if {![llength $pins]} {
        fail "no register in the group $name"
    }
    set values [lmap pin $pins {insertion $pin}]
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "group %s count %d mean %.2f min %.2f max %.2f" $name [llength $values] $mean \
        [lindex $sorted 0] [lindex $sorted end]]
    return $values
}

set own {}
set in_tile {}
foreach tile $tiles {
    dict set in_tile $tile {}
}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set tile [lindex [split $name /] 0]
    if {[dict exists $in_tile $tile]} {
        dict lappend in_tile $tile $pin
    } else {
        lappend own $pin
    }
}
set axi [all_registers -clock axi_clk -rise_clock axi_clk -edge_triggered -clock_pins]

# Registers at the ports: the input registers that pg_* reach and the tile
# registers that drive dq_*. A clock gate that pg_valid enables is no
# register, so an endpoint counts only when its cell's clock pin is a
# register's.
set register_clock {}
foreach pin $own {
    dict set register_clock [file dirname [get_full_name $pin]] $pin
}
set inputs {}
foreach pin [get_fanout -from [get_ports pg_*] -endpoints_only -flat] {
    set cell [file dirname [get_full_name $pin]]
    if {[dict exists $register_clock $cell]} {
        lappend inputs [dict get $register_clock $cell]
    }
}
set inputs [lsort -unique $inputs]
set outputs [get_fanin -to [get_ports dq_*] -startpoints_only -flat]

group clk_own $own
foreach tile $tiles {
    group clk_$tile [dict get $in_tile $tile]
}
group clk_pg_inputs $inputs
group clk_dq_outputs $outputs
group clk_ports [concat $inputs $outputs]
group axi_clk_own $axi

puts "\nLatest and earliest port registers"
set ranked [lsort -real -index 0 [lmap pin [concat $inputs $outputs] {list [insertion $pin] [get_full_name $pin]}]]
foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
    puts [format "  %8.2f  %s" {*}$entry]
}
puts "summary corner $corner"
