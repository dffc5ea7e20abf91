# Port drivers and loads of the top, shared by every mode

# Inputs come from neighbouring logic on the die, modelled by a BUFx4. The
# clocks come from a clock buffer, BUFx8, the strongest driver that sign-off
# takes.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk axi_clk tck}]

# Each output drives about 30 um of wire (0.18 fF/um on M4 and M5) and one
# register or buffer pin beyond the boundary, which comes to 6 fF.
set_load 6 [all_outputs]
