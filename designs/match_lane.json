{
  "top": "match_lane",
  "files": [
    "rtl/match_pkg.sv", "rtl/lib/clock_gate.sv", "rtl/lib/sram_128x64_1r1w.sv", "rtl/lib/sram_256x64.sv", "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "match_engine_tb",
    "files": [
      "rtl/lib/reset_sync.sv", "rtl/lib/sync_cell.sv", "rtl/lib/sram_256x256.sv", "rtl/top/*.sv",
      "tb/cells/*.sv", "tb/*.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=restores",
      "+test=paced",
      "+test=interleave",
      "+test=store_full",
      "+test=config_mid",
      "+test=distances",
      "+test=spill_fill",
      "+test=backpressure",
      "+test=resets",
      "+test=store_spill",
      "+test=backlog"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ref_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/match_lane/setup.tcl", "sdc": ["constraints/match_lane.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
