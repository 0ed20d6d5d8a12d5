{
  "top": "tbims",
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
    "rtl/lane/tbims_recip_table.sv",
    "rtl/top/tbims.sv",
    "rtl/top/tbims_datapath.sv",
    "rtl/top/tbims_frame_ctrl.sv",
    "rtl/top/tbims_framer.sv",
    "rtl/top/tbims_input_perm.sv",
    "rtl/top/tbims_k_divider.sv",
    "rtl/top/tbims_mbist.sv",
    "rtl/top/tbims_out_stage.sv",
    "rtl/top/tbims_output_perm.sv",
    "rtl/top/tbims_reg_front.sv",
    "rtl/top/tbims_regs.sv",
    "rtl/top/tbims_seqgen.sv",
    "rtl/top/tbims_summer.sv",
    "rtl/top/tbims_tap.sv",
    "rtl/top/tbims_transform.sv",
    "rtl/top/tbims_ws_arbiter.sv",
    "rtl/top/tbims_ws_collar.sv",
    "rtl/top/tbims_ws_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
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
    "top": "tbims_tb",
    "files": [
      "tb/models/tbims_sram_fault_pkg.sv",
      "tb/tbims_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boundaries",
      "+test=window",
      "+test=frames +verilator+rand+reset+2",
      "+test=stalls",
      "+test=overrun",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=resets +verilator+rand+reset+2",
      "+test=timebase",
      "+test=ions",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tbims_model.py",
  "macros": [
    "tbims_lane",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tbims/config.mk",
    "sdc": [
      "constraints/tbims/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_deconv_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
