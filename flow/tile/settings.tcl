# Tile layout settings, by stage

# floorplan
#
# The utilization target holds for the finished tile, so the core is sized
# for the synthesized cells times their growth to the signed-off layout
# (scan, port buffers, clock tree and repair), derived in doc/plan.rst.
set utilization 0.50
set cell_growth 1.214
set aspect 3.0
set core_margin 1.08
set site asap7sc7p5t
set signal_layers M2-M6
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layers {M3 M5}
set pin_corner_keepout 2.0
set clock_pin clk
set middle_pins {spine_valid spine_half spine_op spine_addr cfg_valid cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata dq_valid rst_n scan_en scan_in scan_out}

# power grid
set rail_pitch 0.54
set strap_pitch 2.7
set strap_offset 0.3
set m6_strap_pitch 5.4
set south_band 6.0
set supply_voltage 0.63
set toggle_rate 0.5
set supply_pin_layer M6

# scan
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 4

# placement
set placement_density 0.60
set dont_use_cells {*DFFHQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5
set clock_layers M4-M6
set clock_max_skew 20
# Aim at the sinks' slew at SS, which keeps well under the 60 ps that sign-off
# allows at TT.
set clock_sink_slew 45
set setup_margin 10
set hold_margin 12

# routing and ECO
set route_adjustment 0.25
# Setup repair on the global routes takes the signal wires' capacitance
# this many times the platform's. The crosstalk bound's late view is about
# 1.5 times sign-off's on the tile, where coupling is 52% of the wire
# capacitance, but at 1.5 the repair's cells took the tile to 52.6% of its
# core; at 1.3 the ECO's bound round closes the rest (runs/tile-08.rst).
set bound_wire_scale 1.3
# That repair may size scan flip-flops up, a site each, where a buffer
# would take five.
set scan_cells_to_size {SDFHx2_ASAP7* SDFHx3_ASAP7*}
set fill_cells {DECAP* FILLER*}
# The ECO keeps the release's margins under sign-off's reading (setup
# 40 ps, hold 10 ps) with a few picoseconds in hand, and a little under the
# crosstalk bound.
set eco_setup_margin 44
set eco_hold_margin 12
set eco_bound_setup_margin 4
set eco_bound_hold_margin 3
# One round: each reroute took back most of what the repair had gained
# under the bound (-30.1, -37.3 and -15.9 ps before three rounds' repairs),
# and sign-off's reading fell to 0.4 ps before the third (runs/xtalk-02.rst).
set eco_rounds 1
