{
  "top": "fma_pipe",
  "files": [
    "build/eco/src/rtl/clk_gate.sv",
    "build/eco/src/rtl/lane_align.sv",
    "build/eco/src/rtl/lane_booth.sv",
    "build/eco/src/rtl/lane_csa.sv",
    "build/eco/src/rtl/lane_lza.sv",
    "build/eco/src/rtl/lane_lzc.sv",
    "build/eco/src/rtl/lane_norm.sv",
    "build/eco/src/rtl/lane_round.sv",
    "build/eco/src/rtl/lane_select.sv",
    "build/eco/src/rtl/lane_tree_final.sv",
    "build/eco/src/rtl/lane_tree_first.sv",
    "build/eco/src/rtl/lane_unpack.sv",
    "build/eco/src/rtl/fma_lane.sv",
    "build/eco/src/rtl/b128_align.sv",
    "build/eco/src/rtl/b128_classify.sv",
    "build/eco/src/rtl/b128_lza.sv",
    "build/eco/src/rtl/b128_lzc.sv",
    "build/eco/src/rtl/b128_merge.sv",
    "build/eco/src/rtl/b128_normalize.sv",
    "build/eco/src/rtl/b128_round.sv",
    "build/eco/src/rtl/b128_segment_add.sv",
    "build/eco/src/rtl/b128_select.sv",
    "build/eco/src/rtl/fma_b128.sv",
    "build/eco/src/rtl/cdc_sync.sv",
    "build/eco/src/rtl/rst_sync.sv",
    "build/eco/src/rtl/lbuf_ram.sv",
    "build/eco/src/rtl/lbuf.sv",
    "build/eco/src/rtl/pipe_issue.sv",
    "build/eco/src/rtl/pipe_feed.sv",
    "build/eco/src/rtl/pipe_result.sv",
    "build/eco/src/rtl/pipe_ctrl_ahb.sv",
    "build/eco/src/rtl/pipe_ctrl_core.sv",
    "build/eco/src/rtl/fma_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fma_pipe_tb",
    "files": [
      "build/eco/src/tb/fakeregfile_64x64.sv",
      "build/eco/src/tb/ahb_lite_master.sv",
      "build/eco/src/tb/fma_pipe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=2",
      "+test=lbuf +seed=3",
      "+test=disable +seed=4",
      "+test=core_reset +seed=5",
      "+test=fabric_reset +seed=6",
      "+test=poweron +seed=7",
      "+test=ahb +seed=8",
      "+test=corners +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11 +fabric_period_ns=1.7",
      "+test=reserved +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fma_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fma_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/fma_pipe.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Mantid-FMA partition hand-off",
      "Design of Quadruple Precision Floating-point Fused Multiply-Add Unit Based on SIMD Device"
    ]
  }
}
