{
  "top": "mms_top",
  "files": [
    "build/eco/rtl/mms_pkg.sv",
    "build/eco/rtl/mms_sync2.sv",
    "build/eco/rtl/mms_reset_sync.sv",
    "build/eco/rtl/mms_clock_gate.sv",
    "build/eco/rtl/mms_cdc_fifo.sv",
    "build/eco/rtl/mms_crc32.sv",
    "build/eco/rtl/mms_pcs_rx.sv",
    "build/eco/rtl/mms_pcs_tx.sv",
    "build/eco/rtl/mms_stream_reg.sv",
    "build/eco/rtl/mms_exp_buffer.sv",
    "build/eco/rtl/mms_rx_parse.sv",
    "build/eco/rtl/mms_rx_align.sv",
    "build/eco/rtl/mms_tx_merge.sv",
    "build/eco/rtl/mms_tx_frame.sv",
    "build/eco/rtl/mms_verify.sv",
    "build/eco/rtl/mms_port.sv",
    "build/eco/rtl/mms_sram_256x128.sv",
    "build/eco/rtl/mms_sram_64x21.sv",
    "build/eco/rtl/mms_clk_div2.sv",
    "build/eco/rtl/mms_reasm.sv",
    "build/eco/rtl/mms_regs.sv",
    "build/eco/rtl/mms_top.sv"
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
    "plusargs": ["+test=workload", "+test=resets", "+test=receive", "+test=cut_rule", "+test=hold", "+test=verify", "+test=stalls", "+test=registers", "+test=config_resets"]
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
