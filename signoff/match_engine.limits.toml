# Match engine top level: the specification's limits
kind = "block"
kit = "asap7"

# 16,000 cells of the top's own estimated; synthesis settings alone move the count by half
cells = 32000

# Share of the 3% static drop per rail; each lane holds the other 1%
[limits]
ir_drop_pct = 2.0

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# Scan shift on both clock pins
[[timing.clock]]
name = ["core_clk", "fabric_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ingress, west edge; in_ready is held to the same budget as the inputs
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Egress, east edge; out_ready is held to the same budget as the outputs
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# Spill and fill, north edge, on the fabric clock
[[timing.port]]
name = ["spill_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Every port in scan shift: 30% of the shift period outside
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads outside the block
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Top routes to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the static drop
[power]
macro_mw.fakeram7_256x256 = 7.0

# Sustained workload: one byte per cycle per lane between restores
[[goal]]
figure = "bench_lane_bytes_per_cycle"
min = 1.0

# West-to-east latency, the same for every byte
[[goal]]
figure = "bench_max_latency_cycles"
max = 64

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# Restore of a 4 KB tail, rehash included
[[goal]]
figure = "bench_max_restore_cycles"
max = 1500

# Outline twice as wide as tall: two lanes of 119.88 um and one 12 um channel
# set the height (941 rows, 254.07 um), so the die is at most 508.14 um wide
[[goal]]
figure = "die_area_um2"
max = 130000
