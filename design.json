{
  "top": "coquina_sfmt",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/reset_ctrl.sv",
    "rtl/clock_ctrl.sv",
    "rtl/pkt_rx.sv",
    "rtl/cdc_fifo.sv",
    "rtl/pkt_dispatch.sv",
    "rtl/cfg_regs.sv",
    "rtl/pix_map.sv",
    "rtl/frame_store.sv",
    "rtl/stream_loss.sv",
    "rtl/scan_seq.sv",
    "rtl/corr_lane.sv",
    "rtl/gain_table.sv",
    "rtl/corner_turn.sv",
    "rtl/plane_out.sv",
    "rtl/coquina_sfmt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_rx", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rx_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "coquina_tb",
    "files": [
      "model/coquina_model_pkg.sv",
      "tb/coquina_tb_pkg.sv",
      "tb/panel_model.sv",
      "tb/pin_monitor.sv",
      "tb/scan_checker.sv",
      "tb/latency_monitor.sv",
      "tb/coquina_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=8.333",
      "+test=standby +seed=2 +period_ns=8.333",
      "+test=panel +seed=3 +period_ns=8.333",
      "+test=grayscale +seed=4 +period_ns=8.333",
      "+test=settings +seed=5 +period_ns=8.333",
      "+test=bad_packets +seed=6 +period_ns=8.333",
      "+test=rx_reset +seed=7 +period_ns=8.333",
      "+test=core_reset +seed=8 +period_ns=8.333",
      "+test=reset_min +seed=9 +period_ns=8.333",
      "+test=config_window +seed=10 +period_ns=8.333",
      "+test=scan_mode +seed=11 +period_ns=8.333",
      "+test=stream_loss +seed=12 +period_ns=8.333"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/coquina_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_row_write_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
