# Lane partition: implementation settings
include = "signoff/match_lane.limits.toml"
design = "designs/match_lane.json"

[vars]
flow_dir = "build/match_lane/flow"

[files]
synth = "build/match_lane/synth/match_lane.v"
def = "$flow_dir/9_final.def"
gds = "$flow_dir/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/match_lane.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/match_lane.scan_shift.sdc"]

# Port budgets of the lane
# Every lane bus is registered at the lane's pins and once more at the store column, so the outside part of a path
# is one register, its wire and the offset of the top's registers from the lanes' mean arrival (30 ps at most).
# At the slow corner a DFFHQNx1 gives its output in about 90 ps and a BUFx4 stage takes about 50 ps.
# The feed, token and checkpoint registers sit 6 to 12 um from the inner edge and the pins spread over its 97 um,
# so two buffer stages reach every pin. That is 90 + 100 + 30 = 220 ps, taken as 250 ps each way.
# The restore register at each side of the column drives both lanes stacked there, up to 110 um away with two loads
# a bit, which takes four stages. That is 90 + 200 + 30 = 320 ps, taken as 350 ps.
# Inside, the lane keeps at least 909 - 27 - 350 = 532 ps for its pin register and buffer.
[[timing.port]]
name = ["feed_*", "token_*", "checkpoint_*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["restore_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# The synchronized reset and the scan ports come from the column too.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Memories, with the project's models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# The lane is tested in the top's bench, whose context store holds this one.
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
