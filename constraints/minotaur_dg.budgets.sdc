# At-speed port budgets of the top, shared by func and mbist
#
# Budgets count from the mean clock arrival at the registers. The dq_* budget
# leaves 472 ps from a tile's output register to the port. The tile takes
# 282 ps of that (its output delay is 600 ps) and the wire below the tile
# the remaining 190 ps. Each tile's inputs must arrive within 300 ps of the
# branch register's clock, which is the tile's input delay.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 360 [get_ports pg_*]
set_input_delay {*}$outside -min 0 [get_ports pg_*]
set_output_delay {*}$outside -max 410 [get_ports dq_*]
set_output_delay {*}$outside -min 0 [get_ports dq_*]

# The scan ports carry no functional data but still toggle. scan_out takes
# the budget of dq_*, and scan_in leaves 50 ps of wire ahead of the 300 ps
# that a tile's chain input allows.
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 410 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 900 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 900 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# TAP: tdi and tms are sampled on the rising edge of tck and the board gets
# a quarter of the period to drive them. tdo and tdo_en leave on the falling
# edge, so the board's 10 ns leave half a period less that inside.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 10000 [get_ports {tdi tms}]
set_input_delay {*}$outside -min 0 [get_ports {tdi tms}]
set_output_delay {*}$outside -max 10000 [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0 [get_ports {tdo tdo_en}]
