{
  "top": "wsc_top_l2",
  "files": [
    "rtl/wsc_sram_2p.sv",
    "rtl/wsc_clock_gate.sv",
    "rtl/wsc_clock_mux.sv",
    "rtl/wsc_sync.sv",
    "rtl/wsc_reset_sync.sv",
    "rtl/wsc_reset_data_sync.sv",
    "rtl/wsc_event_counter.sv",
    "rtl/wsc_divider.sv",
    "rtl/wsc_sample_fifo.sv",
    "rtl/wsc_delay_line.sv",
    "rtl/wsc_classifier.sv",
    "rtl/wsc_dispatch.sv",
    "rtl/wsc_lane.sv",
    "rtl/wsc_stats_bank.sv",
    "rtl/wsc_update.sv",
    "rtl/wsc_table_port.sv",
    "rtl/wsc_packet.sv",
    "rtl/wsc_top_l2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "rd_clk",
      "period_ns": 7.57,
      "target_ns": 7.57
    },
    {
      "port": "wr_clk",
      "period_ns": 7.57,
      "target_ns": 7.57
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "wr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wsc_tb_top",
    "files": [
      "tb/wsc_power_checks.sv",
      "tb/wsc_tb_checks.sv",
      "tb/wsc_tb_l2.sv",
      "tb/wsc_tb_top.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_l2"
    ],
    "seconds": 2,
    "plusargs": [
      "+cases=tests/cases_l2 +test=workload",
      "+cases=tests/cases_l2 +test=stream_16x",
      "+cases=tests/cases_l2 +test=calibration",
      "+cases=tests/cases_l2 +test=alignment",
      "+cases=tests/cases_l2 +test=read_reset",
      "+cases=tests/cases_l2 +test=core_reset",
      "+cases=tests/cases_l2 +test=write_reset",
      "+cases=tests/cases_l2 +test=swap_gap",
      "+cases=tests/cases_l2 +test=readout",
      "+cases=tests/cases_l2 +test=errors",
      "+cases=tests/cases_l2 +test=short_runs",
      "+cases=tests/cases_l2 +test=power_limit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wsc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/levels/wsc_top_l2.tcl",
    "sdc": [
      "constraints/wsc_top_l2/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_measured_edges_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
