# Minotaur-DG pin-group tile: the specification's limits
kind = "block"
kit = "asap7"

# planned size 26,000 cells; the ceiling is twice that
cells = 52000

[limits]
# 3% at 1.25 times full load is 2.4% at full load, shared with the top
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
# full load is the sustained window of the workload run, as the bench prints it
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# frozen outline: 3:1 at 50% utilization of the signed-off cell area
# (3,036 um2 placed at RTL freeze, 2% allowed for repair), 1.08 um core margin
[[goal]]
figure = "die_area_um2"
max = 6700
