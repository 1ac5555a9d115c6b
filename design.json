{
  "top": "fma_pipe",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/lane_align.sv",
    "rtl/lane_booth.sv",
    "rtl/lane_csa.sv",
    "rtl/lane_lza.sv",
    "rtl/lane_lzc.sv",
    "rtl/lane_norm.sv",
    "rtl/lane_round.sv",
    "rtl/lane_select.sv",
    "rtl/lane_tree_final.sv",
    "rtl/lane_tree_first.sv",
    "rtl/lane_unpack.sv",
    "rtl/fma_lane.sv",
    "rtl/b128_align.sv",
    "rtl/b128_classify.sv",
    "rtl/b128_lza.sv",
    "rtl/b128_lzc.sv",
    "rtl/b128_merge.sv",
    "rtl/b128_normalize.sv",
    "rtl/b128_round.sv",
    "rtl/b128_segment_add.sv",
    "rtl/b128_select.sv",
    "rtl/fma_b128.sv",
    "rtl/cdc_sync.sv",
    "rtl/rst_sync.sv",
    "rtl/lbuf_ram.sv",
    "rtl/lbuf.sv",
    "rtl/pipe_issue.sv",
    "rtl/pipe_feed.sv",
    "rtl/pipe_result.sv",
    "rtl/pipe_ctrl_ahb.sv",
    "rtl/pipe_ctrl_core.sv",
    "rtl/fma_pipe.sv"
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
      "tb/fakeregfile_64x64.sv",
      "tb/ahb_lite_master.sv",
      "tb/fma_pipe_tb.sv"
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
