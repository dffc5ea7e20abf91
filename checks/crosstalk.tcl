# One session of the crosstalk bound: one level (the tile alone, the top
# alone with the tile's timing views, or flat), one mode, one corner and one
# reading of the parasitics.
#
#   signoff  each coupling capacitance grounded once, as sign-off reads it
#   bound    on-chip variation with two parasitic views: the late arrivals
#            (launch clock and data for setup, the capture clock for hold)
#            take each coupling capacitance XT_LATE_FACTOR times (2: every
#            neighbour switching the other way), the early arrivals
#            XT_EARLY_FACTOR times (0: every neighbour switching along)
#
# The timer grounds a coupling capacitance with the factor only when it
# keeps the coupling in its networks (-keep_capacitive_coupling); without
# that it reads every factor above 0 as 1, so both views keep it.

source checks/flat_load.tcl

set level $::env(XT_LEVEL)
set mode $::env(XT_MODE)
set corner $::env(XT_CORNER)
set reading $::env(XT_READING)

proc read_parasitics {spef {path ""}} {
    global reading
    set where {}
    if {$path ne ""} {
        set where [list -path $path]
    }
    if {$reading eq "bound"} {
        read_spef -max -keep_capacitive_coupling -coupling_reduction_factor $::env(XT_LATE_FACTOR) \
            {*}$where [need_file $spef]
        read_spef -min -keep_capacitive_coupling -coupling_reduction_factor $::env(XT_EARLY_FACTOR) \
            {*}$where [need_file $spef]
    } elseif {$reading eq "signoff"} {
        read_spef {*}$where [need_file $spef]
    } else {
        fail "unknown reading $reading"
    }
}

set tag [dict get {slow SS fast FF} $corner]
set macros {}
if {$level ne "tile"} {
    set macros $::env(XT_MACROS)
}
foreach file [liberty_files $tag $::env(XT_VT) $macros] {
    read_liberty [need_file $file]
}

proc check_annotation_whole {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "unreadable parasitic annotation report:\n$text"
    }
    set section ""
    set loaded {}
    set partly {}
    set driver ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section whole
            set driver ""
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set section partial
            set driver ""
        } elseif {[regexp {^  \S} $line] && $driver ne ""} {
            if {$section eq "whole"} {
                lappend loaded $driver
            } else {
                lappend partly $driver
            }
            set driver ""
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            set driver $name
        }
    }
    puts "parasitics: $whole drivers unannotated, $partial in part, [llength $loaded] unannotated with a load"
    puts "partly annotated with a load: [llength $partly], first [lrange $partly 0 9]"
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded nets without parasitics, first [lrange $loaded 0 4]"
    }
}

proc tile_names {} {
    set names {}
    foreach cell [get_cells -filter "ref_name == $::env(XT_TILE)" *] {
        lappend names [get_full_name $cell]
    }
    return [lsort -dictionary $names]
}

set tiles {}
switch $level {
    tile {
        read_verilog [need_file $::env(XT_TILE_NETLIST)]
        link_design $::env(XT_TILE)
        read_parasitics $::env(XT_TILE_SPEF)
    }
    top {
        read_liberty [need_file $::env(XT_TILE_LIB)]
        read_verilog [need_file $::env(XT_TOP_NETLIST)]
        link_design $::env(XT_TOP)
        read_parasitics $::env(XT_TOP_SPEF)
        set tiles [tile_names]
    }
    flat {
        read_verilog [need_file $::env(XT_TILE_NETLIST)]
        read_verilog [need_file $::env(XT_TOP_NETLIST)]
        link_design $::env(XT_TOP)
        set tiles [tile_names]
        # one file with the tile's parasitics in every instance
        # (checks/spef_flatten.py), since the timer takes -path in a plain
        # reading only
        read_parasitics $::env(XT_FLAT_SPEF)
    }
    default {
        fail "unknown level $level"
    }
}
if {$level ne "tile" && [llength $tiles] != $::env(XT_TILE_COUNT)} {
    fail "[llength $tiles] instances of $::env(XT_TILE), expected $::env(XT_TILE_COUNT)"
}
# Every net with a load carries parasitics. At the flat level each tile
# port's net has two networks, the top's outside the tile and the tile's
# inside, and the timer counts it as partly annotated; those nets are
# listed, not failed.
if {$level eq "flat"} {
    check_annotation_whole
} else {
    check_annotation
}
read_mode [need_file $::env(XT_SDC)]

# A path reading for the run records (checks/crosstalk_path.sh): the input
# paths' reference register and the worst hold paths from the given ports
if {[info exists ::env(XT_PATH_FROM)] && $::env(XT_PATH_FROM) ne ""} {
    puts "reference [get_full_name [lindex [at_mean_arrival clk] end]]"
    foreach port $::env(XT_PATH_FROM) {
        report_checks -path_delay $::env(XT_PATH_DELAY) -from [get_ports $port] -format full_clock_expanded \
            -fields {cap slew net} -digits 2
    }
    report_checks -path_delay $::env(XT_PATH_DELAY) -from [get_ports $::env(XT_PATH_FROM)] -group_path_count 12 \
        -endpoint_path_count 1 -format end
    exit
}

# The pulse estimate alone needs the nets' listing only
if {$::env(XT_PULSES_ONLY)} {
    source checks/crosstalk_nets.tcl
    puts "\nsummary level $level mode $mode corner $corner reading $reading"
    exit
}

with_output_to_variable unclocked {check_setup -verbose -no_clock}
if {[string trim $unclocked] ne ""} {
    fail "registers without a clock: [string range [string trim $unclocked] 0 400]"
}

# Path classes
#
# A class names its starts and its ends, each as pools of points with name
# patterns: reg (register clock pins as starts, data pins as ends), port
# (inputs as starts, outputs as ends) and, at the top alone, where a tile is
# a cell with timing arcs, tile (its clock pin as start, its input pins as
# ends).

proc pool {kind side} {
    global tiles
    switch $kind {
        reg {
            return [expr {$side eq "from" ? [all_registers -clock_pins] : [all_registers -data_pins]}]
        }
        port {
            return [expr {$side eq "from" ? [all_inputs] : [all_outputs]}]
        }
        macro {
            # an SRAM's paths start at its clock pin and end at its inputs
            set found {}
            foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
                if {$side eq "from"} {
                    lappend found {*}[get_pins [get_full_name $cell]/clk]
                } else {
                    lappend found {*}[get_pins -filter "direction == input" [get_full_name $cell]/*]
                }
            }
            return $found
        }
        tile {
            # a tile's paths start at its clock pin and end at its inputs
            set found {}
            foreach tile $tiles {
                if {$side eq "from"} {
                    lappend found {*}[get_pins $tile/clk]
                } else {
                    lappend found {*}[get_pins -filter "direction == input" $tile/*]
                }
            }
            return $found
        }
    }
    fail "unknown pool $kind"
}

# Each pool is read once, with its names, and a pattern picks from it by
# the list search, which keeps the flat sessions' classes quick.
proc pool_named {kind side} {
    global pool_cache
    if {![info exists pool_cache($kind,$side)]} {
        set objects [pool $kind $side]
        set names {}
        foreach object $objects {
            lappend names [get_full_name $object]
        }
        set pool_cache($kind,$side) [list $objects $names]
    }
    return $pool_cache($kind,$side)
}

proc points {spec side} {
    set found {}
    foreach {kind patterns} $spec {
        lassign [pool_named $kind $side] objects names
        set picked {}
        foreach pattern $patterns {
            foreach index [lsearch -all -glob $names $pattern] {
                dict set picked $index 1
            }
        }
        foreach index [lsort -integer [dict keys $picked]] {
            lappend found [lindex $objects $index]
        }
    }
    return $found
}

set head_regs {u_spine.g_slice* u_spine.g_side* u_spine.head_*}
set branch_regs {u_spine.g_branch*}
switch $level {
    tile {
        set classes {
            inputs_to_registers {port *} {reg *}
            registers_to_registers {reg *} {reg *}
            registers_to_dq_outputs {reg *} {port {dq_data* dq_cmp_en* dq_valid}}
            registers_to_outputs {reg *} {port *}
        }
    }
    top {
        set classes [list \
            pg_inputs {port pg_*} {reg * tile *} \
            table_words {reg u_table_reader.*} {reg u_spine.*} \
            spine_head_to_branch [list reg $head_regs] [list reg $branch_regs] \
            branch_to_tile [list reg $branch_regs] {tile *} \
            tile_to_branch {tile *} [list reg $branch_regs] \
            dq_outputs {tile * reg *} {port {dq_data* dq_cmp_en* dq_valid}} \
            into_srams {reg * port *} {macro *} \
            from_srams {macro *} {reg *} \
            top_other {reg * port * macro * tile *} {reg * port * macro * tile *}]
    }
    flat {
        set classes [list \
            pg_inputs {port pg_*} {reg *} \
            table_words {reg u_table_reader.*} {reg u_spine.*} \
            spine_head_to_branch [list reg $head_regs] [list reg $branch_regs] \
            branch_to_tile [list reg $branch_regs] {reg u_tile_*} \
            tile_to_branch {reg u_tile_*} [list reg $branch_regs] \
            dq_outputs {reg u_tile_*} {port {dq_data* dq_cmp_en* dq_valid}} \
            into_srams {reg * port *} {macro *} \
            from_srams {macro *} {reg *} \
            tile_internals {reg u_tile_*} {reg u_tile_*}]
    }
}

set summary [list level $level mode $mode corner $corner reading $reading]
foreach {check side} {setup max hold min} {
    lappend summary ${check}_wns [format %.2f [worst_slack -$side]] \
        ${check}_violations [sta::endpoint_violation_count $side]
}

puts "\nclasses"
set class_paths {}
foreach {class from_spec to_spec} $classes {
    set from [points $from_spec from]
    set to [points $to_spec to]
    if {![llength $from] || ![llength $to]} {
        fail "class $class has [llength $from] starts and [llength $to] ends"
    }
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            puts "class $class $check unconstrained"
            continue
        }
        set worst [lindex $paths 0]
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        puts "class $class $check [format %.2f [get_property $worst slack]] $start $end"
        lappend class_paths [list $class $check $side $start $end]
    }
}

# The worst path of each class in full, clock paths expanded, with the
# nets that it passes
foreach item $class_paths {
    lassign $item class check side start end
    puts "\npath $class $check"
    set from_object [get_pins -quiet $start]
    if {![llength $from_object]} {
        set from_object [get_ports $start]
    }
    set to_object [get_pins -quiet $end]
    if {![llength $to_object]} {
        set to_object [get_ports $end]
    }
    report_checks -path_delay $side -from $from_object -to $to_object -format full_clock_expanded \
        -fields {cap slew net} -digits 2
    puts "endpath"
}

# Input ports with the common clock path credited
#
# An input's budget counts from a reference register's clock arrival
# (at_mean_arrival). The timer credits no common clock path between that
# register and the capturing one, so under the bound an input path takes
# the late view of the whole shared trunk on one side and its early view on
# the other. The credit that the timer gives register paths is added here:
# the late less the early arrival at the last clock pin that the reference
# register's and the capturing register's clock paths share. Where the two
# paths cannot be traced to a shared pin, no credit is given.

# The driver pins of a clock pin's path, from the root
proc clock_path {pin} {
    set path {}
    set current $pin
    for {set step 0} {$step < 200} {incr step} {
        set net [get_nets -quiet -of_objects $current]
        if {![llength $net]} {
            break
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            break
        }
        set path [linsert $path 0 [get_full_name $driver]]
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|HB)} $ref]} {
            set current [get_pins [get_full_name $cell]/A]
        } elseif {[string match ICG* $ref]} {
            set current [get_pins [get_full_name $cell]/CLK]
        } else {
            break
        }
    }
    return $path
}

proc clock_pin_of {pin} {
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set found [get_pins -quiet [get_full_name $cell]/$name]
        if {[llength $found]} {
            return $found
        }
    }
    return ""
}

proc common_credit {reference capture} {
    set a [clock_path $reference]
    set b [clock_path $capture]
    set common ""
    foreach x $a y $b {
        if {$x ne $y || $x eq ""} {
            break
        }
        set common $x
    }
    if {$common eq ""} {
        return 0.0
    }
    set pin [get_pins $common]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        return 0.0
    }
    return [expr {$late - $early}]
}

set references {}
foreach clock {clk axi_clk} {
    if {[llength [get_clocks -quiet $clock]]} {
        set reference [lindex [at_mean_arrival $clock] end]
        if {![catch {get_full_name $reference}]} {
            dict set references $clock $reference
        }
    }
}

# Worst input path slack with the credit, over the worst paths by raw slack
# until one whose raw slack is not negative: every path beyond it keeps a
# slack of 0 or more with any credit.
set input_ports [all_inputs -no_clocks]
foreach {check side} {setup max hold min} {
    # The paths are read out first: a query of arrivals can renew the
    # timing and leave the path objects stale.
    set found {}
    foreach path [find_timing_paths -path_delay $side -from $input_ports -group_path_count 2000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set capture [clock_pin_of [get_property $path endpoint]]
        lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_name [get_property $path startpoint_clock]] \
            [expr {$capture eq "" ? "" : [get_full_name $capture]}]]
    }
    set worst ""
    set worst_text ""
    set decided [expr {![llength $found]}]
    if {$decided} {
        set worst 1e9
    }
    foreach item $found {
        lassign $item raw start end clock capture
        if {$raw >= 0} {
            set decided 1
            if {$worst eq "" || $raw < $worst} {
                set worst $raw
                set worst_text "$start $end 0.00"
            }
            break
        }
        set credit 0.0
        if {[dict exists $references $clock] && $capture ne ""} {
            set credit [common_credit [dict get $references $clock] [get_pins $capture]]
        }
        set credited [expr {$raw + $credit}]
        if {$worst eq "" || $credited < $worst} {
            set worst $credited
            set worst_text "$start $end [format %.2f $credit]"
        }
    }
    if {!$decided} {
        fail "$check: 2000 input paths with negative raw slack, the credited worst is undecided"
    }
    puts "credited_inputs $check [format %.2f $worst] $worst_text"
    lappend summary ${check}_inputs_credited [format %.2f $worst]

    # the worst path that a register, SRAM or tile launches
    set launchers [all_registers -clock_pins]
    set launching_cells [get_cells -quiet -filter "ref_name =~ fakeram*" *]
    if {$level eq "top"} {
        lappend launching_cells {*}[get_cells -quiet -filter "ref_name == $::env(XT_TILE)" *]
    }
    foreach cell $launching_cells {
        lappend launchers {*}[get_pins -quiet [get_full_name $cell]/clk]
    }
    set own [find_timing_paths -path_delay $side -from $launchers -group_path_count 1 -sort_by_slack]
    set own_worst [expr {[llength $own] ? [get_property [lindex $own 0] slack] : 1e9}]
    if {[llength $own]} {
        puts "launched $check [format %.2f $own_worst] [get_full_name [get_property [lindex $own 0] startpoint]]\
            [get_full_name [get_property [lindex $own 0] endpoint]]"
    }
    lappend summary ${check}_launched [format %.2f $own_worst] \
        ${check}_judged [format %.2f [expr {min($worst, $own_worst)}]]
}

# The dq_* outputs' hold against both arrivals of the reference register
# (design review S21): the timer reads it against the early arrival, and
# against the late one it is that much less.
if {$level ne "tile" && [dict exists $references clk]} {
    set dq_hold [find_timing_paths -path_delay min -to [get_ports {dq_data* dq_cmp_en* dq_valid}] \
        -group_path_count 1 -sort_by_slack]
    if {[llength $dq_hold]} {
        set slack [get_property [lindex $dq_hold 0] slack]
        set end [get_full_name [get_property [lindex $dq_hold 0] endpoint]]
        set reference [dict get $references clk]
        set late [get_property $reference arrival_max_rise]
        set early [get_property $reference arrival_min_rise]
        puts [format "dq_hold %s %.2f %.2f %.2f %.2f %s" $end $slack $early $late [expr {$slack - ($late - $early)}] \
            [get_full_name $reference]]
    }
}

# Clock arrivals at the registers of clk, late and early
set late {}
set early {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set a [get_property $pin arrival_max_rise]
    set b [get_property $pin arrival_min_rise]
    if {$a ne "" && $b ne ""} {
        lappend late $a
        lappend early $b
    }
}
if {![llength $late]} {
    fail "no clock arrival at any register"
}
lappend summary clock_pins [llength $late] \
    clock_late_max [format %.2f [tcl::mathfunc::max {*}$late]] \
    clock_late_mean [format %.2f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]] \
    clock_early_min [format %.2f [tcl::mathfunc::min {*}$early]] \
    clock_early_mean [format %.2f [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]

# Slew and capacitance against the library's and the constraints' limits
foreach {limit option} {slew -max_slew capacitance -max_capacitance} {
    set count [sta::max_${limit}_violation_count]
    set slack [sta::max_${limit}_check_slack]
    set bound [sta::max_${limit}_check_limit]
    sta::redirect_string_begin
    report_check_types $option -verbose
    set text [sta::redirect_string_end]
    if {![regexp -line {^Pin (\S+)} $text -> pin] || ![string is double -strict $slack]} {
        fail "unreadable $limit report:\n[string range $text 0 600]"
    }
    lappend summary ${limit}_violations $count ${limit}_worst_slack [format %.2f $slack] \
        ${limit}_worst_pin $pin ${limit}_worst_limit [format %.2f $bound]
    if {$count} {
        puts "\n$limit violations"
        report_check_types $option -violators
    }
}

if {$reading eq "signoff" && $corner eq "slow" && $mode eq "func" && $level ne "flat"} {
    source checks/crosstalk_nets.tcl
}

puts "\nsummary [join $summary]"
