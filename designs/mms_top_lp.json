{
  "top": "mms_top",
  "files": [
    "rtl/mms_pkg.sv",
    "rtl/mms_sync2.sv",
    "rtl/mms_reset_sync.sv",
    "rtl/mms_clock_gate.sv",
    "rtl/mms_cdc_fifo.sv",
    "rtl/mms_crc32.sv",
    "rtl/mms_pcs_rx.sv",
    "rtl/mms_pcs_tx.sv",
    "rtl/mms_stream_reg.sv",
    "rtl/mms_exp_buffer.sv",
    "rtl/mms_rx_parse.sv",
    "rtl/mms_rx_align.sv",
    "rtl/mms_tx_merge.sv",
    "rtl/mms_tx_frame.sv",
    "rtl/mms_verify.sv",
    "rtl/mms_port.sv",
    "rtl/mms_sram_256x128.sv",
    "rtl/mms_sram_64x21.sv",
    "rtl/mms_clk_div2.sv",
    "rtl/mms_reasm.sv",
    "rtl/mms_regs.sv",
    "rtl/mms_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "p0_rx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "p0_tx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "p1_rx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "p1_tx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "p2_rx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "p2_tx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "p3_rx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "p3_tx_clk", "period_ns": 1.28, "target_ns": 1.28}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "p0_rx_rst_n", "active": "low", "sync": false},
    {"port": "p0_tx_rst_n", "active": "low", "sync": false},
    {"port": "p1_rx_rst_n", "active": "low", "sync": false},
    {"port": "p1_tx_rst_n", "active": "low", "sync": false},
    {"port": "p2_rx_rst_n", "active": "low", "sync": false},
    {"port": "p2_tx_rst_n", "active": "low", "sync": false},
    {"port": "p3_rx_rst_n", "active": "low", "sync": false},
    {"port": "p3_tx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mms_tb",
    "files": ["tb/mms_ref_pkg.sv", "tb/mms_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=resets", "+test=receive", "+test=cut_rule", "+test=hold", "+test=verify", "+test=stalls", "+test=registers", "+test=config_resets", "+test=transmit_repairs", "+test=receive_verify_repairs", "+test=late_line_clocks"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mms_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x21", "mms_port"],
  "platform": "asap7",
  "flow": {
    "config": "flow/mms_top/lp.mk",
    "sdc": ["constraints/mms_top_func.sdc"]
  },
  "goal": {"figure": "bench_line_gbps", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
