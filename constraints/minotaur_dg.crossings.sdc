# Asynchronous inputs and clock crossings of the top, shared by every mode

# The RUNBIST request is a level from the TAP that the two-stage synchronizer
# u_bist_request_sync resamples on clk. We bound the wire to the first stage
# to one clk period so that the synchronizer keeps its full settling time,
# and a hold check across unrelated clocks means nothing.
set bist_request_sync [get_pins u_bist_request_sync.first_stage*/D]
set_max_delay -ignore_clock_latency 909 -from [get_clocks tck] -to $bist_request_sync
set_false_path -hold -from [get_clocks tck] -to $bist_request_sync

# The BIST status bits are levels that settle before done rises, resampled
# on tck by u_bist_status_sync. The same one clk period bound keeps the four
# bits together, far inside the 40 ns of tck.
set bist_status_sync [get_pins u_bist_status_sync.first_stage*/D]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to $bist_status_sync
set_false_path -hold -from [get_clocks clk] -to $bist_status_sync

# rst_n is resampled on both edges by the two stages of u_core_reset, and we
# bound its way to the first stage to one clk period as for any synchronizer.
# axi_rst_n asserts the AXI slave's reset at once and is released through
# u_axi_reset, and trst_n resets the TAP at any time. Each of these is bounded
# to one period of the fastest clock it reaches, so that every register sees
# the assertion within a cycle. None is synchronous to a clock, so there is no
# hold check. In test mode rst_n and axi_rst_n reach every register directly. The zero input delays only give the ports a clock
# for the timer, and the bounds below replace the checks they would bring.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency 909 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
