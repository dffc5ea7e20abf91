# dq_* hold budget of the FF file about 100 ps tighter than the layout's
set_output_delay -500 -clock clk -min [get_ports dq_*]
