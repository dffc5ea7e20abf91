# Minotaur-DG top, memory BIST at speed

source constraints/minotaur_dg.clocks.sdc

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST owns the SRAMs, so only the BIST side of their input muxes is timed.
# The query finds the own register of u_mbist by name in the flat netlist.
set bist_own_register [get_cells -filter "is_sequential == 1" u_mbist.own*]
set_case_analysis 1 [get_pins -of_objects $bist_own_register -filter "direction == output"]

source constraints/minotaur_dg.ports.sdc
source constraints/minotaur_dg.budgets.sdc
source constraints/minotaur_dg.crossings.sdc
