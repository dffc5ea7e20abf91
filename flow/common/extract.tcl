# Extraction of a routed level from its DEF in OpenROAD, as sign-off extracts
# it: the platform's rules and cut resistances, one process corner.
#   EXTRACT_LEFS  technology LEF first, then the cells' and blocks' LEFs
#   EXTRACT_DEF   the routed DEF
#   EXTRACT_SPEF  the SPEF written

source flow/common/load.tcl

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
