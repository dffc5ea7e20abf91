# Minotaur-DG tile, functional mode

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/derate.sdc

# Scan shift is off in functional mode, so the scan flip-flops take D and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/minotaur_tile.ports.sdc

# Port budgets
#
# The tile's inputs come from the top's branch registers a short distance
# south. Of the cycle, 300 ps go to the top (clock-to-output and the wire up
# to the pin) and the rest, less uncertainty, to the tile's input registers.
#
# dq_* leave the tile's output registers for the top's ports, where 410 ps
# are taken outside the block. That leaves 472 ps from register to top port:
# 282 ps in the tile and 190 ps for the top's wire, so the tile sees 600 ps.
# The register bus returns to the top's registers just south of the tile,
# which get 450 ps for their wire and setup.
#
# Scan ports carry no functional data. Their paths are timed in shift mode
# and only need an endpoint here.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n spine_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set_output_delay {*}$outside -max 600 [get_ports dq_*]
set_output_delay {*}$outside -min 0 [get_ports dq_*]

set_output_delay {*}$outside -max 450 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

set_input_delay {*}$outside -max 0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
