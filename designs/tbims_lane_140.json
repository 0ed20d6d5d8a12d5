{
  "top": "tbims_lane",
  "files": [
    "rtl/tbims_pkg.sv",
    "rtl/common/tbims_clock_gate.sv",
    "rtl/common/tbims_reset_sync.sv",
    "rtl/common/tbims_sync.sv",
    "rtl/lane/tbims_accumulator.sv",
    "rtl/lane/tbims_bank_sram.sv",
    "rtl/lane/tbims_bist_collar.sv",
    "rtl/lane/tbims_corrector.sv",
    "rtl/lane/tbims_event_stage.sv",
    "rtl/lane/tbims_lane.sv",
    "rtl/lane/tbims_lane_config.sv",
    "rtl/lane/tbims_multiplier.sv",
    "rtl/lane/tbims_readout.sv",
    "rtl/lane/tbims_recip_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tbims_lane_tb",
    "files": [
      "tb/models/tbims_sram_fault_pkg.sv",
      "tb/tbims_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=binning",
      "+test=saturation",
      "+test=corrector",
      "+test=clear +verilator+rand+reset+2",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tbims_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tbims_lane/config.mk",
    "sdc": [
      "constraints/tbims_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "correct_cycles_by_multipliers",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
