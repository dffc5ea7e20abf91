# Minotaur-DG top, memory BIST at speed

source constraints/minotaur_dg.clocks.sdc

# Scan is off and the reset synchronizers are in use, as in func.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST owns the SRAMs, so only the BIST side of their input muxes is timed.
# The query finds the own register of u_mbist by name in the flat netlist,
# where it is the only cell whose name starts so.
set bist_own_register [get_cells u_mbist.own*]
set_case_analysis 1 [get_pins -of_objects $bist_own_register -filter "direction == output"]

source constraints/minotaur_dg.ports.sdc
source constraints/minotaur_dg.budgets.sdc
source constraints/minotaur_dg.crossings.sdc
