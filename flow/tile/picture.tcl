# Picture of the placed tile

source flow/common/load.tcl
foreach vt $::env(FLOW_VT) {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(FLOW_DEF)

save_image -resolution 0.05 [file normalize $::env(FLOW_IMAGE)]
