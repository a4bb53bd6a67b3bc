{
  "top": "mms_port",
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
    "rtl/mms_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "rx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "tx_clk", "period_ns": 1.28, "target_ns": 1.28}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "tx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mms_tb",
    "files": [
      "rtl/mms_sram_256x128.sv",
      "rtl/mms_sram_64x21.sv",
      "rtl/mms_clk_div2.sv",
      "rtl/mms_reasm.sv",
      "rtl/mms_regs.sv",
      "rtl/mms_top.sv",
      "tb/mms_ref_pkg.sv",
      "tb/mms_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": ["+test=workload", "+test=resets", "+test=receive", "+test=cut_rule", "+test=hold", "+test=verify", "+test=stalls", "+test=registers", "+test=transmit_repairs", "+test=receive_verify_repairs", "+test=late_line_clocks"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mms_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mms_port/lp.mk",
    "sdc": ["constraints/mms_port_func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
