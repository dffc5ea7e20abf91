# Synthesis of the tile or the top, driven by the environment from tools/flow.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin; scan cells and the weak xp cells stay out
set_dont_use {*DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# sources
set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Registers keep their names and polarity, because the RTL check at sign-off
# and the equivalence check pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
