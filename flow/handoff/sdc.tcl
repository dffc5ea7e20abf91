# Constraints of one mode, written out flat for the final netlist, or read back to check them

source flow/common/load.tcl

# Slow and fast corners as in the layout flow, so that every port budget
# keeps the reference register that the layout was timed with
if {[info exists ::env(HANDOFF_TILE_DIR)]} {
    load_libraries $::env(HANDOFF_VT) {fakeram_256x128 fakeram_256x64}
    read_liberty -corner slow $::env(HANDOFF_TILE_DIR)/minotaur_tile_SS.lib
    read_liberty -corner fast $::env(HANDOFF_TILE_DIR)/minotaur_tile_FF.lib
} else {
    load_libraries $::env(HANDOFF_VT)
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

set slack [format "worst slack: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]
puts $slack

# The writer puts the slow corner's library into every set_driving_cell,
# which would tie the file to SS. The cell name alone is found at any corner.
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
    set sdc $::env(HANDOFF_SDC_OUT)
    write_sdc -no_timestamp $sdc
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    regsub -all {(set_driving_cell) -library \S+} $text {\1} text
    set stream [open $sdc w]
    puts -nonewline $stream $text
    close $stream
}

if {[info exists ::env(HANDOFF_SLACK)] && $::env(HANDOFF_SLACK) ne $slack} {
    error "$::env(HANDOFF_SDC) times differently from the constraints it was written from: $slack, against $::env(HANDOFF_SLACK)"
}
