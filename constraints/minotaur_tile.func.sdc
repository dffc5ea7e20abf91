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
# The scan ports carry no functional data but still toggle, so they take the
# budgets of the ports beside them: scan_in those of the spine inputs and
# scan_out those of dq_*, since both leave through the top's south band.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n spine_* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# The top clocks the tiles at the mean arrival of its own port registers,
# and the 5% derates on the clock paths that the two do not share take some
# 37 ps from the hold of dq_* at FF. The tile's outputs must therefore stay
# 20 ps past its own mean arrival, which its clock-to-output covers today.
set south_outputs [get_ports {dq_* scan_out*}]
set_output_delay {*}$outside -max 600 $south_outputs
set_output_delay {*}$outside -min -20 $south_outputs

set_output_delay {*}$outside -max 450 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata*}]
