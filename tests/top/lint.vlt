`verilator_config
// Chains 32 to 36 are stitched in the layout, so their inputs stay unread in the RTL
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/minotaur_dg.sv" -match "*'scan_in'[36:32]*"
