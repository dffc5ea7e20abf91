# Minotaur-DG top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size 14,000 cells of the top's own; the ceiling is twice that
cells = 28000

[limits]
# 3% at 1.25 times full load is 2.4% at full load, shared with the tiles
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# full load is the sustained window of the workload run, as the bench prints it
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "pg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "dq_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# 2,048 data bits a cycle, 2.25 Tb/s at 1.1 GHz
[[goal]]
figure = "bench_data_bits_per_cycle"
min = 2048

[[goal]]
figure = "data_rate_gbps"
value = "bench_data_bits_per_cycle / period_ns"
min = 2250

[[goal]]
figure = "bench_latency_cycles"
max = 12

# frozen outline: eight tiles at their 50% outline with 8 um channels and a
# 12 um centre channel, over the north band that the upright SRAMs need
[[goal]]
figure = "die_area_um2"
max = 201000
