# SDF of the final layouts at one corner, the tile linked into every tile instance

source checks/flat_load.tcl

set tiles [load_flat $::env(FLAT_CORNER)]
check_annotation
read_mode $::env(FLAT_SDC)

write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_OUT)
puts "summary corner $::env(FLAT_CORNER) tiles [llength $tiles] sdf $::env(SDF_OUT)"
