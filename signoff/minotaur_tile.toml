include = "signoff/minotaur_tile.limits.toml"
design = "designs/minotaur_tile.json"

[files]
synth = "build/synth/minotaur_tile/minotaur_tile.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/minotaur_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/minotaur_tile.shift.sdc"]

# Scan flip-flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flip-flops for scan flip-flops and stitches four chains"

[power]
workload = "test=workload"

# Port budgets of the tile, as the top's floorplan shares them out
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "cfg_ack"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "dq_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# The tile's register interface alone: requests during and right after its
# reset, which the top's spine never sends (tests/review/README.rst)
[[extra_bench]]
top = "tile_reset_tb"
files = ["tests/review/tile_reset_tb.sv"]
