{
  "top": "tukuche_rfu",
  "files": [
    "rtl/rfu_clk_gate.v",
    "rtl/rfu_sram_64x64.v",
    "rtl/rfu_cfg_regs.v",
    "rtl/rfu_cmd_if.v",
    "rtl/rfu_addr_gen.v",
    "rtl/rfu_axi_rd.v",
    "rtl/rfu_tile_dec.v",
    "rtl/rfu_win_buf.v",
    "rtl/rfu_rd_sched.v",
    "rtl/rfu_align.v",
    "rtl/rfu_coef.v",
    "rtl/rfu_hfilt.v",
    "rtl/rfu_vbuf.v",
    "rtl/rfu_vfilt.v",
    "rtl/rfu_out.v",
    "rtl/tukuche_rfu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tukuche_rfu_tb",
    "files": [
      "tb/tukuche_rfu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=random",
      "+test=ratios",
      "+test=edges",
      "+test=malformed",
      "+test=checker",
      "+test=backpressure",
      "+test=backpressure +seed=5",
      "+test=resets",
      "+test=cfgphase",
      "+test=acceptance",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rfu_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tukuche_rfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block_1to1",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
