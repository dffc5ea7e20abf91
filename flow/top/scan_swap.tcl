# Scan swap: every flip-flop on clk and axi_clk becomes its scan twin

source flow/top/setup.tcl

open_top_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# registers that each clock reaches, by the timer
set clock_of {}
foreach clock {clk axi_clk tck} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clock_of [[sta::sta_to_db_inst [$pin instance]] getName] $clock
    }
}

# The kit's scan flip-flops have no asynchronous set or reset, so the two
# reset synchronizers stay plain. Their stages are the only flip-flops on
# clk or axi_clk whose asynchronous pin a reset port drives directly, and
# any other flip-flop without a twin stops the stage.
proc reset_port_stage {inst} {
    foreach pin {SETN RESETN} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* $name] || [string match SDFH* $name]} {
        continue
    }
    set clock [expr {[dict exists $clock_of [$inst getName]] ? [dict get $clock_of [$inst getName]] : "none"}]
    if {$clock eq "tck"} {
        lappend kept "[$inst getName] ($name, on tck)"
        continue
    }
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> size vt]} {
        if {$clock ne "none" && [reset_port_stage $inst]} {
            lappend kept "[$inst getName] ($name, reset synchronizer on $clock)"
        } else {
            lappend refused "[$inst getName] ($name, on $clock)"
        }
        continue
    }
    if {$clock eq "none"} {
        lappend refused "[$inst getName] ($name, on no clock)"
        continue
    }
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin of $name"
    }

    # The twin has two more pins, so it replaces the cell under the same name.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set report [open $reports_dir/3_scan.rpt w]
puts $report "swapped $swapped flip-flops for SDFH"
puts $report "kept [llength $kept]:\n[join $kept \n]"
close $report
if {[llength $refused]} {
    error "flip-flops without a scan twin:\n[join $refused \n]"
}
puts "swapped $swapped flip-flops for SDFH, kept [llength $kept]"

save_top_stage 3_scan
