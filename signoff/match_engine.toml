# Match engine top level: implementation settings
include = "signoff/match_engine.limits.toml"
design = "designs/match_engine.json"

[vars]
flow_dir = "build/match_engine/flow"
lane_views = "build/match_lane/flow/views"

[files]
synth = "build/match_engine/synth/match_engine.v"
def = "$flow_dir/6_final.def"
gds = "$flow_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/match_engine.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/match_engine.scan_shift.sdc"]

# Scan ports carry nothing in functional mode and take the budget of their clock's data ports, which is at
# least the ingress figure.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Hand-off views, committed with their generators and refreshed by make handoff-views
[[rebuilt]]
committed = "views/match_engine/match_engine.lef"
built = "build/handoff/match_engine.lef"

[[rebuilt]]
committed = "views/match_engine/match_engine_*.lib"
built = "build/handoff/match_engine_*.lib"

[[rebuilt]]
committed = "views/match_engine/match_engine.*.sdc"
built = "build/handoff/match_engine.*.sdc"

# Memories, with the project's models; the lane's own need an entry here too
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# The hardened lane, four times
[[macro]]
name = "match_lane"
lef = "$lane_views/match_lane.lef"
gds = "build/match_lane/flow/9_final.gds"
lib = { slow = "$lane_views/match_lane_slow.lib", typical = "$lane_views/match_lane_typical.lib", fast = "$lane_views/match_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Crossings between the core and fabric clocks
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "each raw reset asserts asynchronously and is released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_spill_fill.u_*_fifo.write_gray", "u_spill_fill.u_*_fifo.read_gray"]
reason = "Gray-coded write and read pointers of the spill and fill FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_spill_fill.request", "u_spill_fill.acknowledge"]
reason = "request and acknowledge of the link handshake, which closes the FIFOs around a reset of either side"

[[crossing]]
scheme = "qualified"
from = ["u_spill_fill.u_*_fifo.memory*"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"
