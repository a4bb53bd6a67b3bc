// One 100GbE port partition of the MAC merge sublayer.
module mms_port #(
  parameter int CDC_DEPTH = 8
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,

  // PCS RECEIVE (rx_clk)
  input  logic [127:0] pcs_rx_data,
  input  logic [15:0]  pcs_rx_ctrl,

  // PCS TRANSMIT (tx_clk)
  output logic [127:0] pcs_tx_data,
  output logic [15:0]  pcs_tx_ctrl,

  // RECEIVE EXPRESS STREAM (core_clk)
  output logic         rx_exp_valid,
  input  logic         rx_exp_ready,
  output logic [127:0] rx_exp_data,
  output logic         rx_exp_start,
  output logic         rx_exp_end,
  output logic [4:0]   rx_exp_bytes,
  output logic         rx_exp_error,

  // RECEIVE PREEMPTABLE WORDS TO REASSEMBLY (core_clk)
  output logic         rx_frag_valid,
  output logic [127:0] rx_frag_data,
  output logic         rx_frag_start,
  output logic         rx_frag_end,
  output logic [4:0]   rx_frag_bytes,
  output logic         rx_frag_done,
  output logic         rx_frag_error,

  // TRANSMIT EXPRESS STREAM (core_clk)
  input  logic         tx_exp_valid,
  output logic         tx_exp_ready,
  input  logic [127:0] tx_exp_data,
  input  logic         tx_exp_start,
  input  logic         tx_exp_end,
  input  logic [4:0]   tx_exp_bytes,
  input  logic         tx_exp_error,

  // TRANSMIT PREEMPTABLE STREAM (core_clk)
  input  logic         tx_pre_valid,
  output logic         tx_pre_ready,
  input  logic [127:0] tx_pre_data,
  input  logic         tx_pre_start,
  input  logic         tx_pre_end,
  input  logic [4:0]   tx_pre_bytes,
  input  logic         tx_pre_error,

  // GATE SCHEDULE (core_clk)
  input  logic         hold_req,

  // CONFIGURATION IN (core_clk)
  input  logic         cfg_pre_enable,
  input  logic         cfg_verify_disable,
  input  logic [15:0]  cfg_verify_time,

  // STATUS AND COUNTER EVENTS OUT (core_clk)
  output logic [2:0]   stat_verify_status,
  output logic         stat_pre_active,
  output logic         stat_tx_exp_frame,
  output logic         stat_tx_pre_frame,
  output logic         stat_tx_fragment,
  output logic         stat_tx_hold,
  output logic         stat_tx_abort,
  output logic         stat_tx_discard,
  output logic         stat_rx_exp_frame,
  output logic         stat_rx_exp_error,
  output logic         stat_rx_exp_overflow,
  output logic         stat_rx_fragment,
  output logic         stat_rx_smd_error,
  output logic         stat_rx_assembly_error,
  output logic         stat_rx_pre_fcs_error,

  // SCAN (chain 0 rx_clk, chain 1 tx_clk, chains 2 and 3 core_clk)
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import mms_pkg::*;

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
