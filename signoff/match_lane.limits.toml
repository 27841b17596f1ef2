# Lane partition: the specification's limits
kind = "block"
kit = "asap7"

# 22,000 cells estimated; synthesis settings alone move the count by half
cells = 44000

# Share of the 3% static drop per rail; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

# Functional clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Partitions route to M5 and leave M6 and above to the top
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Macro power for the static drop
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x64 = 3.0

# Outline at the specification's 52% partition utilization: the routed lane's
# 5,290 um2 of cells beside 8,490 um2 of macros and halos, at 444 rows, with
# room down to about 50%
[[goal]]
figure = "die_area_um2"
max = 19400
