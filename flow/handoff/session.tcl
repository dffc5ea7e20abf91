# Libraries and slack summary of the hand-off's constraint sessions

# The top also takes the SRAMs' typical view and the tile's own view of the corner
proc corner_libraries {corner} {
    if {![info exists ::env(HANDOFF_TILE_DIR)]} {
        return [liberty_files $corner $::env(HANDOFF_VT) {}]
    }
    set files [liberty_files $corner $::env(HANDOFF_VT) {fakeram_256x128 fakeram_256x64}]
    lappend files $::env(HANDOFF_TILE_DIR)/minotaur_tile_$corner.lib
    return $files
}

# Worst slack over every path group of the paths that report_checks selects
proc worst_of {side selection} {
    with_output_to_variable text {report_checks -path_delay $side {*}$selection -format slack_only -digits 3}
    set slacks [lmap {line slack} [regexp -all -inline -line {^.*\s(-?[0-9]+\.[0-9]+)$} $text] { set slack }]
    if {![llength $slacks]} {
        error "no $side slack in the report: $text"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# One line of worst slacks: all paths, paths to the outputs, paths from the
# inputs. A shifted port budget shows in the last two even where it is not
# the worst of the corner.
proc slack_line {corner scene} {
    set figures {}
    foreach selection [list {} [list -to [all_outputs]] [list -from [all_inputs -no_clocks]]] {
        foreach side {max min} {
            lappend figures [worst_of $side [concat $scene $selection]]
        }
    }
    format "worst slack at %s: setup %.3f ps, hold %.3f ps; outputs %.3f ps, %.3f ps; inputs %.3f ps, %.3f ps" \
        $corner {*}$figures
}
