{
  "top": "berea_bf",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/snapshot_memory.sv",
    "rtl/weight_memory.sv",
    "rtl/corner_turn_writer.sv",
    "rtl/snapshot_reader.sv",
    "rtl/mac_lane.sv",
    "rtl/output_stage.sv",
    "rtl/ring_node.sv",
    "rtl/berea_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "berea_bf_tb",
    "files": [
      "tb/berea_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=enable_clear",
      "+test=shift_guard",
      "+test=markers",
      "+test=ring_access",
      "+test=saturation",
      "+test=saturation_resets",
      "+test=stalled +seed=2",
      "+test=stalled_resets +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/berea_bf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
