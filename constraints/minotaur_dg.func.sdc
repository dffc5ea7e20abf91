# Minotaur-DG top, functional mode

source constraints/minotaur_dg.clocks.sdc

# Scan is off and the reset synchronizers are in use. The BIST ownership
# stays free, so both sides of the SRAM input muxes are timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/minotaur_dg.ports.sdc
source constraints/minotaur_dg.budgets.sdc
source constraints/minotaur_dg.crossings.sdc
