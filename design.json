{
  "top": "tukuche_rfu",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_cfg", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "tukuche_rfu_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": []
  },
  "spec": "doc/spec.rst",
  "model": "model/rfu_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tukuche_rfu_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_block_1to1", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
