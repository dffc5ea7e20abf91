# Leakage recovery on a routed top: cells go to a higher threshold where
# the timing that is loaded keeps a setup margin. Footprints stay, so no
# wire changes. Sourced by the ECO stage.

# Cells by threshold flavour
proc vt_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

# Worst setup slack at an instance's pins, in ps; empty where no timed
# path runs through it. Its inputs count too: a register's setup time
# changes with its threshold, and that shows only at its data pins.
proc cell_slack {inst_name} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
        if {[sta::is_clock $pin]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# One step up in threshold: SLVT to LVT, LVT to RVT.
proc slower_master {name} {
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} higher]} {
        return $higher
    }
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} higher]} {
        return $higher
    }
    return ""
}

# Cells of the data paths that run at a lower threshold than RVT, with the
# slack through them. Clock tree cells, whose delay moves every capture
# and launch, cells on no timed path (scan-only paths, which the loaded
# mode leaves untimed), cells held by dont_touch, and every cell with a
# pin on one of the given nets stay as they are. The ECO gives the
# glitch-sensitive nets: their drivers were sized by the noise cures, and
# their loads are the synchronizers and the reset and TAP logic.
proc recovery_candidates {margin held_nets} {
    set db [ord::get_db]
    set held {}
    foreach net $held_nets {
        dict set held [$net getName] 1
    }
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set higher [slower_master $master]
        if {$higher eq "" || [$inst isDoNotTouch] || [$db findMaster $higher] eq "NULL"} {
            continue
        }
        set kept 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$net getSigType] eq "CLOCK" || [dict exists $held [$net getName]]} {
                set kept 1
            }
        }
        if {$kept} {
            continue
        }
        set name [$inst getName]
        set cell [get_cells $name]
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] == 0} {
            continue
        }
        set clocked 0
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set clocked 1
            }
        }
        if {$clocked} {
            continue
        }
        set slack [cell_slack $name]
        if {$slack eq "" || $slack < $margin} {
            continue
        }
        lappend candidates [list $name $slack]
    }
    return [lsort -real -decreasing -index 1 $candidates]
}

# Each candidate, most slack first, goes one step up and back again when
# the slack through it falls under the margin. Returns the count of
# changes.
proc recover_thresholds {margin held_nets} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set changed 0
    set kept 0
    foreach step {1 2} {
        foreach entry [recovery_candidates $margin $held_nets] {
            lassign $entry name
            set inst [$block findInst $name]
            set old [$inst getMaster]
            set new [$db findMaster [slower_master [$old getName]]]
            replace_cell $name [$new getName]
            set slack [cell_slack $name]
            if {$slack eq "" || $slack < $margin} {
                replace_cell $name [$old getName]
                incr kept
            } else {
                incr changed
            }
        }
        puts "recovery step $step: $changed cells changed so far, $kept kept"
    }
    return $changed
}
