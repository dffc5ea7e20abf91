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
