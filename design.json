{
  "top": "taranaki_ztm",
  "files": [
    "rtl/ztm_pkg.sv",
    "rtl/ztm_clock_gate.sv",
    "rtl/ztm_sync.sv",
    "rtl/ztm_reset_sync.sv",
    "rtl/ztm_sram_meta.sv",
    "rtl/ztm_sram_stage.sv",
    "rtl/ztm_tap.sv",
    "rtl/ztm_mbist.sv",
    "rtl/ztm_clear_values.sv",
    "rtl/ztm_rop_in.sv",
    "rtl/ztm_tracker.sv",
    "rtl/ztm_meta.sv",
    "rtl/ztm_control.sv",
    "rtl/ztm_decomp_lane.sv",
    "rtl/ztm_decomp.sv",
    "rtl/ztm_merge.sv",
    "rtl/ztm_stage.sv",
    "rtl/ztm_l2_port.sv",
    "rtl/ztm_response.sv",
    "rtl/taranaki_ztm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ztm_tb",
    "files": [
      "model/ztm_reference.sv",
      "tb/ztm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +lanes=8",
      "+test=stream",
      "+test=bank_streams",
      "+test=latency",
      "+test=mbist",
      "+test=resets",
      "+test=hazards",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=register_reset_write"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ztm_reference.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/flow.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
