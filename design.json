{
  "top": "wsc_top",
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
    "rtl/wsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 5.882, "target_ns": 5.882},
    {"port": "rd_clk", "period_ns": 7.57, "target_ns": 7.57},
    {"port": "wr_clk", "period_ns": 7.57, "target_ns": 7.57},
    {"port": "scan_clk", "period_ns": null, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rd_rst_n", "active": "low", "sync": false},
    {"port": "wr_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wsc_tb_top",
    "files": ["tb/wsc_power_checks.sv", "tb/wsc_tb_checks.sv", "tb/wsc_tb.sv", "tb/wsc_tb_top.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "plusargs": ["+test=workload", "+test=calibration", "+test=alignment", "+test=read_reset", "+test=core_reset",
                 "+test=write_reset", "+test=swap_gap", "+test=readout", "+test=errors", "+test=short_runs",
                 "+test=power_limit", "+test=core_reset_run"]
  },
  "spec": "doc/plan.rst",
  "model": "model/wsc_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_measured_edges_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
