{
  "top": "housefly_vce",
  "files": [
    "rtl/vce_clock_gate.v",
    "rtl/vce_sram_1024x64.v",
    "rtl/vce_mbist_collar.v",
    "rtl/vce_part_io.v",
    "rtl/vce_coef_fetch.v",
    "rtl/vce_decomp.v",
    "rtl/vce_mac_lane.v",
    "rtl/vce_partition.v",
    "rtl/vce_reset_sync.v",
    "rtl/vce_reset_stage.v",
    "rtl/vce_sram_256x64.v",
    "rtl/vce_tone_in.v",
    "rtl/vce_gather.v",
    "rtl/vce_update.v",
    "rtl/vce_full_scale.v",
    "rtl/vce_axi_regs.v",
    "rtl/vce_mbist_ctrl.v",
    "rtl/housefly_vce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.435,
      "target_ns": 9.435
    },
    {
      "port": "axi_aclk",
      "period_ns": 18.87,
      "target_ns": 18.87
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "housefly_vce_tb",
    "files": [
      "tb/housefly_vce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=drops_and_realign",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=bist",
      "+test=bist_faults +sram_faults=bist_faults",
      "+test=queue",
      "+test=registers",
      "+test=full_scale_events",
      "+test=bist_pause"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vce_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "vce_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/housefly_vce/block.mk",
    "sdc": [
      "constraints/housefly_vce/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
