# Minotaur-DG top, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

# The tester drives axi_clk with the scan clock, in phase with clk.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

create_clock -name tck -period 40000 [get_ports tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 47 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

source constraints/derate.sdc
source constraints/minotaur_dg.sram.sdc

# Shift: every scan flip-flop takes SI, every clock gate is open and the
# reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/minotaur_dg.ports.sdc

# The tester gets a quarter of the 10 ns shift period at each end of a
# chain. Functional ports keep a budget too, because outputs still toggle
# while shifting.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set clk_inputs [get_ports {pg_* scan_in[*]}]
set clk_outputs [get_ports {dq_* scan_out[*]}]
set_input_delay {*}$outside -max 2500 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2500 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 2500 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 2500 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 10000 [get_ports {tdi tms}]
set_input_delay {*}$outside -min 0 [get_ports {tdi tms}]
set_output_delay {*}$outside -max 10000 [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0 [get_ports {tdo tdo_en}]

source constraints/minotaur_dg.crossings.sdc
