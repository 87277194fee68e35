{
  "top": "prescot_dsf",
  "files": [
    "rtl/dsf_pkg.sv",
    "rtl/dsf_axil_slave.sv",
    "rtl/dsf_bank_port.sv",
    "rtl/dsf_clock_gate.sv",
    "rtl/dsf_clock_mux.sv",
    "rtl/dsf_clock_reset.sv",
    "rtl/dsf_cross_hold.sv",
    "rtl/dsf_desc_store.sv",
    "rtl/dsf_frame_crc64.sv",
    "eco/rtl/dsf_frame_engine.sv",
    "rtl/dsf_frame_thread.sv",
    "rtl/dsf_ingress.sv",
    "rtl/dsf_map_buffer.sv",
    "rtl/dsf_mgmt.sv",
    "rtl/dsf_mgmt_splice.sv",
    "rtl/dsf_mgmt_stamp.sv",
    "rtl/dsf_mgmt_sync.sv",
    "eco/rtl/dsf_port_sched.sv",
    "rtl/dsf_regs.sv",
    "rtl/dsf_sram_256x32.sv",
    "rtl/dsf_sram_256x48.sv",
    "rtl/dsf_sram_512x64.sv",
    "rtl/dsf_stage.sv",
    "rtl/dsf_sync.sv",
    "rtl/dsf_ts_port.sv",
    "rtl/prescot_dsf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_quarter_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prescot_dsf_tb",
    "files": [
      "eco/tb/prescot_dsf_tb.sv"
    ],
    "inc": [
      "eco/tb"
    ],
    "data": [
      "tests/cases/vectors",
      "tests/cases/data_wait"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=errors",
      "+test=maps",
      "+test=review",
      "+test=review_stamps",
      "+test=data_wait",
      "+test=overdue_order,token_wait",
      "+test=sync_long",
      "+test=map_rate",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dsf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/prescot_dsf/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ts_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
