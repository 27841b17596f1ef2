{
  "top": "match_engine",
  "files": ["rtl/match_pkg.sv", "rtl/lib/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "fabric_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "match_engine_tb",
    "files": ["tb/cells/*.sv", "tb/*.sv"],
    "inc": [],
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
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_256x256", "match_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/match_engine/setup.tcl", "sdc": ["constraints/match_engine.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
