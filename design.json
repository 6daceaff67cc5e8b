{
  "top": "lewisia_dfe",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux_test.sv",
    "rtl/clock_mux_glitch_free.sv",
    "rtl/sram_512x32.sv",
    "rtl/stream_fifo.sv",
    "rtl/tx_window_rom.sv",
    "rtl/rx_agc.sv",
    "rtl/rx_guard_strip.sv",
    "rtl/det_autocorr.sv",
    "rtl/det_matched.sv",
    "rtl/det_control.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_fir.sv",
    "rtl/mains_phase.sv",
    "rtl/dir_control.sv",
    "rtl/host_port.sv",
    "rtl/reg_file.sv",
    "rtl/lewisia_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_s75", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_s50", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_phy", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_host", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_scan", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_samp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_phy_n", "active": "low", "sync": false},
    {"port": "rst_host_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lewisia_dfe_tb",
    "files": ["tb/lewisia_dfe_tb_pkg.sv", "tb/lewisia_dfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_samp",
      "+test=reset_phy",
      "+test=reset_host",
      "+test=rate_switch",
      "+test=registers",
      "+test=detect_eighths",
      "+test=av_tx_back_to_back",
      "+test=rx_guards",
      "+test=refill",
      "+test=agc",
      "+test=tx_rx_tx"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/*.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/av.sdc"]},
  "goal": {"figure": "bench_samples_per_clock", "claimed": 1.0},
  "lineage": {
    "kind": "own",
    "documents": [
      "Joint Synchronization Using Cyclic Property, section III",
      "A Novel Timing Synchronization Algorithm Based on Preamble Convolution, section 3.1"
    ]
  }
}
