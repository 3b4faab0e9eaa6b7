{
  "top": "tukuche_rfu",
  "files": [
    "build/eco/src/rtl/rfu_clk_gate.v",
    "build/eco/src/rtl/rfu_sram_64x64.v",
    "build/eco/src/rtl/rfu_cfg_regs.v",
    "build/eco/src/rtl/rfu_cmd_if.v",
    "build/eco/src/rtl/rfu_addr_gen.v",
    "build/eco/src/rtl/rfu_axi_rd.v",
    "build/eco/src/rtl/rfu_tile_dec.v",
    "build/eco/src/rtl/rfu_win_buf.v",
    "build/eco/src/rtl/rfu_rd_sched.v",
    "build/eco/src/rtl/rfu_align.v",
    "build/eco/src/rtl/rfu_coef.v",
    "build/eco/src/rtl/rfu_hfilt.v",
    "build/eco/src/rtl/rfu_vbuf.v",
    "build/eco/src/rtl/rfu_vfilt.v",
    "build/eco/src/rtl/rfu_out.v",
    "build/eco/src/rtl/tukuche_rfu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.886,
      "target_ns": 1.886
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
      "build/eco/src/tb/tukuche_rfu_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +cases=build/eco/src/tests/cases",
      "+test=random +cases=build/eco/src/tests/cases",
      "+test=ratios +cases=build/eco/src/tests/cases",
      "+test=edges +cases=build/eco/src/tests/cases",
      "+test=malformed +cases=build/eco/src/tests/cases",
      "+test=checker +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=backpressure +seed=5 +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=cfgphase +cases=build/eco/src/tests/cases",
      "+test=acceptance +cases=build/eco/src/tests/cases",
      "+test=workload +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/rfu_model.py",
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
