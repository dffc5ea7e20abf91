# Netlist of the tile, from its final database

source flow/common/load.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(HANDOFF_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_db $::env(HANDOFF_DB)
write_verilog $::env(HANDOFF_DIR)/minotaur_tile.v
