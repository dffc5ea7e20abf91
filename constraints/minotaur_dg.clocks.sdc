# At-speed clocks of the top, shared by func and mbist

create_clock -name clk -period 909 [get_ports clk]

# axi_clk is clk divided by two outside the block and enters on its own port.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

create_clock -name tck -period 40000 [get_ports tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clk and axi_clk ports may be 20 ps apart either way at the boundary.
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 47 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

source constraints/derate.sdc
source constraints/minotaur_dg.sram.sdc
