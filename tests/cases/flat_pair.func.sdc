# Constraints of the two-leaf case: a clock far too fast for the leaf's
# register-to-register path, and a clock slew limit no buffer meets
create_clock -name clk -period 60 [get_ports clk]
create_clock -name axi_clk -period 120 [get_ports axi_clk]
set_input_delay 0 -clock clk [get_ports pg_valid]
set_input_delay 0 -clock axi_clk [get_ports axi_in]
set_output_delay 0 -clock clk [get_ports dq_data*]
set_output_delay 0 -clock axi_clk [get_ports axi_out]
set_max_transition 5 -clock_path [all_clocks]
