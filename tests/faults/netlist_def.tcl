# Synthesized top as an unplaced DEF, enough for sign-off's crossing search

source flow/common/load.tcl
load_libraries {RVT LVT} {fakeram_256x128 fakeram_256x64}
read_lef $::env(FAULT_TILE_LEF)
read_verilog $::env(FAULT_NETLIST)
link_design minotaur_dg
write_def $::env(FAULT_DEF)
