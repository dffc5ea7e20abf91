include = ["signoff/minotaur_dg.limits.toml", "signoff/minotaur_dg.sources.toml"]
design = "design.json"

# -D top=FOLDER signs off a layout built elsewhere (make TOP_DIR=FOLDER)
[vars]
top = "build/top"

[files]
synth = "build/synth/minotaur_dg/minotaur_dg.v"
def = "$top/final.def"
gds = "$top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/minotaur_dg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/minotaur_dg.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/minotaur_dg.mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "minotaur_tile"
lef = "build/tile/minotaur_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/minotaur_tile_SS.lib", typical = "build/tile/minotaur_tile_TT.lib", fast = "build/tile/minotaur_tile_FF.lib" }

# Scan flip-flops and the top's own chains come from the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flip-flops for scan flip-flops and stitches the top's five chains; the tiles' chains pass through"

# The AXI addresses are byte addresses whose two low bits the register
# file ignores (interface, section "Configuration (AXI4-Lite)").
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "byte addresses of 32-bit registers, bits 1:0 ignored as the interface specifies"

# Crossings and resets
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_mbist.done", "u_mbist.fail"]
modes = ["func", "mbist"]
reason = "the RUNBIST request into clk and the BIST status into tck are levels that change far more slowly than either clock, each resampled by two stages (u_bist_request_sync, u_bist_status_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func", "mbist"]
reason = "core reset synchronizer: both edges of rst_n pass its two stages on clk, so the core reset changes only at a clk edge"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.first_stage", "u_axi_reset.second_stage"]
modes = ["func", "mbist"]
reason = "AXI reset synchronizer, asserted at once and released after two edges"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "trst_n clears the TAP at any time, as IEEE 1149.1 allows; the TAP then stays in Test-Logic-Reset while tms is high, so the release needs no synchronizer"

# Planted faults
[[fault]]
patch = "tests/faults/core_reset_unsynchronized.patch"
build = "make synth-top fault-netlist-def"
fails = "crossings:unlisted/func"

[power]
workload = "test=workload"

# The scan shift clock also drives axi_clk's port in shift mode
[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Budgets of the ports that the specification leaves to the design
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo*"
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads at the top's ports
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "axi_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6
