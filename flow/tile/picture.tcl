# Picture of the placed or routed tile

source flow/common/load.tcl
foreach vt $::env(FLOW_VT) {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(FLOW_DEF)

set resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 0.05}]
if {[info exists ::env(FLOW_AREA)]} {
    save_image -resolution $resolution -area $::env(FLOW_AREA) [file normalize $::env(FLOW_IMAGE)]
} else {
    save_image -resolution $resolution [file normalize $::env(FLOW_IMAGE)]
}
