{
  "top": "mms_port",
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
    "build/eco/rtl/mms_port.sv"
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
      "build/eco/rtl/mms_sram_256x128.sv",
      "build/eco/rtl/mms_sram_64x21.sv",
      "build/eco/rtl/mms_clk_div2.sv",
      "build/eco/rtl/mms_reasm.sv",
      "build/eco/rtl/mms_regs.sv",
      "build/eco/rtl/mms_top.sv",
      "tb/mms_ref_pkg.sv",
      "tb/mms_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": ["+test=workload", "+test=resets", "+test=receive", "+test=cut_rule", "+test=hold", "+test=verify", "+test=stalls", "+test=registers"]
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
