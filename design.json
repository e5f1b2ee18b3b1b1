{
  "top": "avm_bank",
  "files": [
    "rtl/avm_issue_pkg.sv",
    "rtl/avm_apb.sv",
    "rtl/avm_apb_core.sv",
    "rtl/avm_apb_port.sv",
    "rtl/avm_apb_regs.sv",
    "rtl/avm_bank.sv",
    "rtl/avm_clock_gate.sv",
    "rtl/avm_ctrl.sv",
    "rtl/avm_mac_lane.sv",
    "rtl/avm_plant.sv",
    "rtl/avm_probe.sv",
    "rtl/avm_reset_sync.sv",
    "rtl/avm_seq.sv",
    "rtl/avm_sram_1p_256x32.sv",
    "rtl/avm_sram_1p_512x64.sv",
    "rtl/avm_sram_2p_256x32.sv",
    "rtl/avm_stream_in.sv",
    "rtl/avm_stream_out.sv",
    "rtl/avm_sync.sv",
    "rtl/avm_xform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "avm_bank_tb",
    "files": [
      "tb/avm_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload96",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=collide",
      "+test=coef_rewrite",
      "+test=overrun",
      "+test=edges",
      "+test=limits",
      "+test=probe",
      "+test=trapezoid"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/avm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/avm_bank/setup.tcl",
    "sdc": [
      "constraints/avm_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_channels",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
