# Minotaur-DG tile, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/derate.sdc

# Shift mode: every scan flip-flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/minotaur_tile.ports.sdc

# Port budgets
#
# The tester gets a quarter of the 10 ns shift period at each end of a
# chain. Functional ports keep a budget too, because outputs still toggle
# while shifting and inputs reach the clock gates.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
