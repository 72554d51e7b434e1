{
  "top": "vce_partition",
  "files": [
    "rtl/vce_clock_gate.v",
    "rtl/vce_sram_1024x64.v",
    "rtl/vce_mbist_collar.v",
    "rtl/vce_part_io.v",
    "rtl/vce_coef_fetch.v",
    "rtl/vce_decomp.v",
    "rtl/vce_mac_lane.v",
    "rtl/vce_partition.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.435,
      "target_ns": 9.435
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "housefly_vce_tb",
    "files": [
      "rtl/vce_reset_sync.v",
      "rtl/vce_sram_256x64.v",
      "rtl/vce_tone_in.v",
      "rtl/vce_gather.v",
      "rtl/vce_update.v",
      "rtl/vce_full_scale.v",
      "rtl/vce_axi_regs.v",
      "rtl/vce_mbist_ctrl.v",
      "rtl/housefly_vce.v",
      "tb/housefly_vce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=drops_and_realign",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=bist",
      "+test=bist_faults +sram_faults=bist_faults",
      "+test=queue",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vce_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vce_partition/block.mk",
    "sdc": [
      "constraints/vce_partition/func.sdc"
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
