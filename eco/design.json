{
  "top": "housefly_vce",
  "files": [
    "build/eco/source/rtl/vce_clock_gate.v",
    "build/eco/source/rtl/vce_sram_1024x64.v",
    "build/eco/source/rtl/vce_mbist_collar.v",
    "build/eco/source/rtl/vce_part_io.v",
    "build/eco/source/rtl/vce_coef_fetch.v",
    "build/eco/source/rtl/vce_decomp.v",
    "build/eco/source/rtl/vce_mac_lane.v",
    "build/eco/source/rtl/vce_partition.v",
    "build/eco/source/rtl/vce_reset_sync.v",
    "build/eco/source/rtl/vce_reset_stage.v",
    "build/eco/source/rtl/vce_sram_256x64.v",
    "build/eco/source/rtl/vce_tone_in.v",
    "build/eco/source/rtl/vce_gather.v",
    "build/eco/source/rtl/vce_update.v",
    "build/eco/source/rtl/vce_full_scale.v",
    "build/eco/source/rtl/vce_axi_regs.v",
    "build/eco/source/rtl/vce_mbist_ctrl.v",
    "build/eco/source/rtl/housefly_vce.v"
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
      "build/eco/source/tb/housefly_vce_tb.sv"
    ],
    "inc": [
      "build/eco/source/tb"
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
      "+test=full_scale_events"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/source/model/vce_model.py",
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
