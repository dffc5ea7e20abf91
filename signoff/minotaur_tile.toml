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
