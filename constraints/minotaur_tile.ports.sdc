# Port drivers and loads of the tile, sourced by every mode after the clocks
# and the case analysis.

# The data inputs come from the top's branch registers through its repeaters,
# so a BUFx4 stands in for that last stage. The clock arrives from a leaf of
# the top's tree, modelled by BUFx8, the strongest driver that sign-off takes.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]

# Each output drives about 30 um of the top's wire (0.18 fF/um on M4 and M5)
# and one buffer or register pin, which comes to 6 fF.
set_load 6 [all_outputs]
