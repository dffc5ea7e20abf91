# Clock nets above the leaves, and their non-default routing rules
#
# A clock net is traced from each clock port through clock buffers and
# inverters (pin A) and clock gates (pin CLK). It is above the leaves where
# it drives another clock buffer, inverter or gate, or the clock pin of a
# block that has a clock tree of its own (a tile at the top). A net that
# drives only register, SRAM or gate-enable pins is a leaf.

proc clock_net_levels {ports tree_blocks} {
    set block [ord::get_db_block]
    set levels {}
    set pending {}
    foreach port $ports {
        set net [$block findNet $port]
        if {$net eq "NULL"} {
            error "no net on clock port $port"
        }
        lappend pending $net
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $levels [$net getName]]} {
            continue
        }
        set above 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$master in $tree_blocks} {
                set above 1
                continue
            }
            set out ""
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
                set out [$inst findITerm Y]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set out [$inst findITerm GCLK]
            }
            if {$out ne "" && $out ne "NULL" && [$out getNet] ne "NULL"} {
                set above 1
                lappend pending [$out getNet]
            }
        }
        dict set levels [$net getName] [list $net [expr {$above ? "above" : "leaf"}]]
    }
    return $levels
}

# Gives every clock net above the leaves the rule that its name pattern
# picks (pairs of glob pattern and rule, the first match wins) and reports
# how many nets each rule got.
proc assign_clock_rules {ports tree_blocks rules} {
    set counts {}
    set leaves 0
    dict for {name entry} [clock_net_levels $ports $tree_blocks] {
        lassign $entry net level
        if {$level ne "above"} {
            incr leaves
            continue
        }
        foreach {pattern rule} $rules {
            if {[string match $pattern $name]} {
                assign_ndr -ndr $rule -net $name
                dict incr counts $rule
                break
            }
        }
    }
    dict for {rule count} $counts {
        puts "clock rule $rule on $count nets above the leaves"
    }
    puts "clock leaf nets left on the default rule: $leaves"
    return $counts
}
