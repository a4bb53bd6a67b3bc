// One 100GbE port partition of the MAC merge sublayer.
module mms_port #(
  parameter int CDC_DEPTH = 6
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

  localparam int STREAM_WIDTH = 136;

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic rx_rst_sync_n;
  logic tx_rst_sync_n;
  logic rx_rst_core_n;   // receive reset seen by the core
  logic tx_rst_core_n;   // transmit reset seen by the core
  logic core_rst_rx_n;   // core reset seen by the receive side
  logic core_rst_tx_n;   // core reset seen by the transmit side

  mms_reset_sync u_core_rst (.clk(core_clk), .arst_n(core_rst_n), .test_mode(test_mode), .rst_n(core_rst_sync_n));
  mms_reset_sync u_rx_rst (.clk(rx_clk), .arst_n(rx_rst_n), .test_mode(test_mode), .rst_n(rx_rst_sync_n));
  mms_reset_sync u_tx_rst (.clk(tx_clk), .arst_n(tx_rst_n), .test_mode(test_mode), .rst_n(tx_rst_sync_n));
  mms_reset_sync u_rx_rst_core (.clk(core_clk), .arst_n(rx_rst_n), .test_mode(test_mode), .rst_n(rx_rst_core_n));
  mms_reset_sync u_tx_rst_core (.clk(core_clk), .arst_n(tx_rst_n), .test_mode(test_mode), .rst_n(tx_rst_core_n));
  mms_reset_sync u_core_rst_rx (.clk(rx_clk), .arst_n(core_rst_n), .test_mode(test_mode), .rst_n(core_rst_rx_n));
  mms_reset_sync u_core_rst_tx (.clk(tx_clk), .arst_n(core_rst_n), .test_mode(test_mode), .rst_n(core_rst_tx_n));

  // Each FIFO side stays in reset until it sees both sides out of reset
  logic rx_pair_rx_n;
  logic rx_pair_core_n;
  logic tx_pair_core_n;
  logic tx_pair_tx_n;

  assign rx_pair_rx_n = rx_rst_sync_n & core_rst_rx_n;
  assign rx_pair_core_n = core_rst_sync_n & rx_rst_core_n;
  assign tx_pair_core_n = core_rst_sync_n & tx_rst_core_n;
  assign tx_pair_tx_n = tx_rst_sync_n & core_rst_tx_n;

  // RECEIVE PCS AND CLOCK CROSSING
  logic         rx_fifo_wr_en;
  logic [147:0] rx_fifo_wr_data;
  logic         rx_fifo_full;
  logic         rx_fifo_rd_en;
  logic [147:0] rx_fifo_rd_data;
  logic         rx_fifo_empty;

  mms_pcs_rx u_pcs_rx (
    .clk          (rx_clk),
    .rst_n        (rx_pair_rx_n),
    .pcs_data     (pcs_rx_data),
    .pcs_ctrl     (pcs_rx_ctrl),
    .fifo_wr_en   (rx_fifo_wr_en),
    .fifo_wr_data (rx_fifo_wr_data),
    .fifo_full    (rx_fifo_full)
  );

  mms_cdc_fifo #(.DEPTH(CDC_DEPTH), .WIDTH(148)) u_rx_fifo (
    .test_mode (test_mode),
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_pair_rx_n),
    .wr_en     (rx_fifo_wr_en),
    .wr_data   (rx_fifo_wr_data),
    .wr_full   (rx_fifo_full),
    .wr_used   (),
    .rd_clk    (core_clk),
    .rd_rst_n  (rx_pair_core_n),
    .rd_en     (rx_fifo_rd_en),
    .rd_data   (rx_fifo_rd_data),
    .rd_empty  (rx_fifo_empty)
  );

  // TRANSMIT CLOCK CROSSING AND PCS
  logic         tx_fifo_wr_en;
  logic [145:0] tx_fifo_wr_data;
  logic [$clog2(CDC_DEPTH+1)-1:0] tx_fifo_wr_used;
  logic         tx_fifo_rd_en;
  logic [145:0] tx_fifo_rd_data;
  logic         tx_fifo_empty;

  mms_cdc_fifo #(.DEPTH(CDC_DEPTH), .WIDTH(146)) u_tx_fifo (
    .test_mode (test_mode),
    .wr_clk    (core_clk),
    .wr_rst_n  (tx_pair_core_n),
    .wr_en     (tx_fifo_wr_en),
    .wr_data   (tx_fifo_wr_data),
    .wr_full   (),
    .wr_used   (tx_fifo_wr_used),
    .rd_clk    (tx_clk),
    .rd_rst_n  (tx_pair_tx_n),
    .rd_en     (tx_fifo_rd_en),
    .rd_data   (tx_fifo_rd_data),
    .rd_empty  (tx_fifo_empty)
  );

  logic       tx_abort_event;
  logic [3:0] tx_cut_event;
  logic       tx_verify_event;
  logic       tx_respond_event;
  logic [6:0] tx_abort_toggle;        // {respond left, verify left, cut by index, abort}
  logic [6:0] tx_abort_toggle_core;
  logic [6:0] tx_abort_toggle_seen;
  logic       tx_events_live;
  logic [3:0] line_cut;
  logic       verify_left;
  logic       respond_left;

  mms_pcs_tx u_pcs_tx (
    .clk           (tx_clk),
    .rst_n         (tx_rst_sync_n),
    .fifo_rd_data  (tx_fifo_rd_data),
    .fifo_empty    (tx_fifo_empty),
    .fifo_rd_en    (tx_fifo_rd_en),
    .pcs_data      (pcs_tx_data),
    .pcs_ctrl      (pcs_tx_ctrl),
    .abort_event   (tx_abort_event),
    .cut_event     (tx_cut_event),
    .verify_event  (tx_verify_event),
    .respond_event (tx_respond_event)
  );

  // Line events cross as toggles, each of which changes at most once a packet. Frames that leave
  // with /E/ are counted where the line closes them, so an underrun that the output's safety net
  // ends counts exactly once too. Only a core reset clears the toggles.
  always_ff @(posedge tx_clk) begin
    if (!core_rst_tx_n) begin
      tx_abort_toggle <= '0;
    end else begin
      tx_abort_toggle <= tx_abort_toggle ^ {tx_respond_event, tx_verify_event, tx_cut_event, tx_abort_event};
    end
  end

  mms_sync2 #(.WIDTH(7)) u_abort_sync (
    .clk (core_clk),
    .d   (tx_abort_toggle),
    .q   (tx_abort_toggle_core)
  );

  // The toggles hold their power-up value until tx_clk runs, and take the core reset only then.
  // The core therefore counts changes only once the transmit pair has left reset after the core
  // reset, and until then the seen copy follows them. A transmit reset alone counts nothing.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      tx_events_live <= 1'b0;
    end else if (tx_rst_core_n) begin
      tx_events_live <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    tx_abort_toggle_seen <= tx_abort_toggle_core;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      stat_tx_abort <= 1'b0;
      line_cut <= '0;
      verify_left <= 1'b0;
      respond_left <= 1'b0;
    end else begin
      stat_tx_abort <= tx_events_live && tx_abort_toggle_core[0] != tx_abort_toggle_seen[0];
      line_cut <= tx_events_live ? tx_abort_toggle_core[4:1] ^ tx_abort_toggle_seen[4:1] : '0;
      verify_left <= tx_events_live && tx_abort_toggle_core[5] != tx_abort_toggle_seen[5];
      respond_left <= tx_events_live && tx_abort_toggle_core[6] != tx_abort_toggle_seen[6];
    end
  end

  // TRANSMIT STREAM INPUT REGISTERS
  // The pins take nothing while the transmit path is in reset
  logic                    tx_exp_slice_ready;
  logic                    tx_pre_slice_ready;
  logic                    exp_valid;
  logic                    exp_ready;
  logic [STREAM_WIDTH-1:0] exp_payload;
  logic                    pre_valid;
  logic                    pre_ready;
  logic [STREAM_WIDTH-1:0] pre_payload;

  assign tx_exp_ready = tx_exp_slice_ready & tx_rst_core_n;
  assign tx_pre_ready = tx_pre_slice_ready & tx_rst_core_n;

  mms_stream_reg #(.WIDTH(STREAM_WIDTH)) u_tx_exp_reg (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .in_valid    (tx_exp_valid & tx_rst_core_n),
    .in_ready    (tx_exp_slice_ready),
    .in_payload  ({tx_exp_data, tx_exp_start, tx_exp_end, tx_exp_bytes, tx_exp_error}),
    .out_valid   (exp_valid),
    .out_ready   (exp_ready),
    .out_payload (exp_payload)
  );

  mms_stream_reg #(.WIDTH(STREAM_WIDTH)) u_tx_pre_reg (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .in_valid    (tx_pre_valid & tx_rst_core_n),
    .in_ready    (tx_pre_slice_ready),
    .in_payload  ({tx_pre_data, tx_pre_start, tx_pre_end, tx_pre_bytes, tx_pre_error}),
    .out_valid   (pre_valid),
    .out_ready   (pre_ready),
    .out_payload (pre_payload)
  );

  // EDGE REGISTERS OF THE CORE-SIDE INPUTS
  logic        hold_req_q;
  logic        cfg_pre_enable_q;
  logic        cfg_verify_disable_q;
  logic [15:0] cfg_verify_time_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      hold_req_q <= 1'b0;
      cfg_pre_enable_q <= 1'b0;
      cfg_verify_disable_q <= 1'b0;
      cfg_verify_time_q <= VERIFY_TIME_RESET;
    end else begin
      hold_req_q <= hold_req;
      cfg_pre_enable_q <= cfg_pre_enable;
      cfg_verify_disable_q <= cfg_verify_disable;
      cfg_verify_time_q <= cfg_verify_time;
    end
  end

  // RECEIVE CORE PATH
  logic         rx_reset_core;
  logic         word_valid;
  logic [127:0] word_data;
  logic [31:0]  word_next;
  logic [15:0]  word_rotate;
  logic [4:0]   word_bytes;
  logic         word_data_express;
  logic         word_data_preempt;
  logic         word_data_new;
  logic [3:0]   word_fill_old;
  logic [3:0]   word_fill_data;
  logic         word_end_express;
  logic         word_end_preempt;
  logic         word_end_verify;
  logic         word_end_respond;
  logic         word_end_bad;
  logic         word_end_zero60;
  logic [16:0]  word_check_at;
  logic         word_start_express;
  logic         word_start_first;
  logic         word_start_cont;
  logic         word_start_error;
  logic [1:0]   word_start_index;
  logic [1:0]   word_start_count;
  logic         rx_exp_slice_valid;
  logic         rx_exp_slice_ready;
  logic [127:0] rx_exp_slice_data;
  logic         rx_exp_slice_start;
  logic         rx_exp_slice_end;
  logic [4:0]   rx_exp_slice_bytes;
  logic         rx_exp_slice_error;
  logic         frag_valid;
  logic [127:0] frag_data;
  logic         frag_start;
  logic         frag_end;
  logic [4:0]   frag_bytes;
  logic         frag_done;
  logic         frag_error;
  logic         rx_verify_seen;
  logic         rx_respond_seen;
  logic         rx_exp_frame_event;
  logic         rx_exp_error_event;
  logic         rx_exp_overflow_event;
  logic         rx_fragment_event;
  logic         rx_smd_error_event;
  logic         rx_assembly_error_event;
  logic         rx_pre_fcs_error_event;

  assign rx_reset_core = !rx_pair_core_n;

  mms_rx_parse u_rx_parse (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .rx_reset           (rx_reset_core),
    .test_mode          (test_mode),
    .fifo_rd_data       (rx_fifo_rd_data),
    .fifo_empty         (rx_fifo_empty),
    .fifo_rd_en         (rx_fifo_rd_en),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_next          (word_next),
    .word_rotate        (word_rotate),
    .word_bytes         (word_bytes),
    .word_data_express  (word_data_express),
    .word_data_preempt  (word_data_preempt),
    .word_data_new      (word_data_new),
    .word_fill_old      (word_fill_old),
    .word_fill_data     (word_fill_data),
    .word_end_express   (word_end_express),
    .word_end_preempt   (word_end_preempt),
    .word_end_verify    (word_end_verify),
    .word_end_respond   (word_end_respond),
    .word_end_bad       (word_end_bad),
    .word_end_zero60    (word_end_zero60),
    .word_check_at      (word_check_at),
    .word_start_express (word_start_express),
    .word_start_first   (word_start_first),
    .word_start_cont    (word_start_cont),
    .word_start_error   (word_start_error),
    .word_start_index   (word_start_index),
    .word_start_count   (word_start_count)
  );

  mms_rx_align u_rx_align (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .rx_reset               (rx_reset_core),
    .test_mode              (test_mode),
    .word_valid             (word_valid),
    .word_data              (word_data),
    .word_next              (word_next),
    .word_rotate            (word_rotate),
    .word_bytes             (word_bytes),
    .word_data_express      (word_data_express),
    .word_data_preempt      (word_data_preempt),
    .word_data_new          (word_data_new),
    .word_fill_old          (word_fill_old),
    .word_fill_data         (word_fill_data),
    .word_end_express       (word_end_express),
    .word_end_preempt       (word_end_preempt),
    .word_end_verify        (word_end_verify),
    .word_end_respond       (word_end_respond),
    .word_end_bad           (word_end_bad),
    .word_end_zero60        (word_end_zero60),
    .word_check_at          (word_check_at),
    .word_start_express     (word_start_express),
    .word_start_first       (word_start_first),
    .word_start_cont        (word_start_cont),
    .word_start_error       (word_start_error),
    .word_start_index       (word_start_index),
    .word_start_count       (word_start_count),
    .exp_valid              (rx_exp_slice_valid),
    .exp_ready              (rx_exp_slice_ready),
    .exp_data               (rx_exp_slice_data),
    .exp_start              (rx_exp_slice_start),
    .exp_end                (rx_exp_slice_end),
    .exp_bytes              (rx_exp_slice_bytes),
    .exp_error              (rx_exp_slice_error),
    .frag_valid             (frag_valid),
    .frag_data              (frag_data),
    .frag_start             (frag_start),
    .frag_end               (frag_end),
    .frag_bytes             (frag_bytes),
    .frag_done              (frag_done),
    .frag_error             (frag_error),
    .verify_seen            (rx_verify_seen),
    .respond_seen           (rx_respond_seen),
    .stat_rx_exp_frame      (rx_exp_frame_event),
    .stat_rx_exp_error      (rx_exp_error_event),
    .stat_rx_exp_overflow   (rx_exp_overflow_event),
    .stat_rx_fragment       (rx_fragment_event),
    .stat_rx_smd_error      (rx_smd_error_event),
    .stat_rx_assembly_error (rx_assembly_error_event),
    .stat_rx_pre_fcs_error  (rx_pre_fcs_error_event)
  );

  // RECEIVE EXPRESS OUTPUT REGISTER
  mms_stream_reg #(.WIDTH(STREAM_WIDTH)) u_rx_exp_reg (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .in_valid    (rx_exp_slice_valid),
    .in_ready    (rx_exp_slice_ready),
    .in_payload  ({rx_exp_slice_data, rx_exp_slice_start, rx_exp_slice_end, rx_exp_slice_bytes, rx_exp_slice_error}),
    .out_valid   (rx_exp_valid),
    .out_ready   (rx_exp_ready),
    .out_payload ({rx_exp_data, rx_exp_start, rx_exp_end, rx_exp_bytes, rx_exp_error})
  );

  // TRANSMIT CORE PATH AND VERIFICATION
  logic         tx_abort;
  logic         link_fail;
  logic         verify_req;
  logic         respond_req;
  logic         verify_start;
  logic         respond_start;
  logic         verify_sent;
  logic         preempt_allowed;
  logic         cmd_valid;
  logic         cmd_consume;
  logic         cmd_shift;
  logic         cmd_tail;
  logic         cmd_error;
  logic         cmd_head_lo;
  logic         cmd_head_hi;
  logic         cmd_start;
  logic         cmd_term;
  logic         cmd_express;
  logic [127:0] cmd_data;
  logic [5:0]   cmd_fill;
  logic [3:0]   cmd_check;
  logic [15:0]  cmd_delimiter;
  logic [31:0]  tx_exp_fcs;
  logic [31:0]  tx_pre_fcs;
  logic [31:0]  tx_pre_mcrc;
  logic         express_cut_allowed;
  logic         express_start_held;
  logic         tx_fifo_wr_express_start;

  // The core half is aborted for as long as the FIFO's write side is held in reset
  assign tx_abort = !tx_pair_core_n;
  assign link_fail = !rx_rst_core_n;

  mms_tx_merge #(.CDC_DEPTH(CDC_DEPTH)) u_tx_merge (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .tx_abort            (tx_abort),
    .line_cut            (line_cut),
    .exp_valid           (exp_valid),
    .exp_ready           (exp_ready),
    .exp_payload         (exp_payload),
    .pre_valid           (pre_valid),
    .pre_ready           (pre_ready),
    .pre_payload         (pre_payload),
    .hold_req            (hold_req_q),
    .preempt_allowed     (preempt_allowed),
    .verify_req          (verify_req),
    .respond_req         (respond_req),
    .verify_start        (verify_start),
    .respond_start       (respond_start),
    .verify_sent         (verify_sent),
    .fifo_wr_used        (tx_fifo_wr_used),
    .cmd_valid           (cmd_valid),
    .cmd_data            (cmd_data),
    .cmd_consume         (cmd_consume),
    .cmd_shift           (cmd_shift),
    .cmd_tail            (cmd_tail),
    .cmd_fill            (cmd_fill),
    .cmd_error           (cmd_error),
    .cmd_check           (cmd_check),
    .cmd_head_lo         (cmd_head_lo),
    .cmd_head_hi         (cmd_head_hi),
    .cmd_delimiter       (cmd_delimiter),
    .cmd_start           (cmd_start),
    .cmd_term            (cmd_term),
    .cmd_express         (cmd_express),
    .exp_fcs             (tx_exp_fcs),
    .pre_fcs             (tx_pre_fcs),
    .pre_mcrc            (tx_pre_mcrc),
    .stat_pre_active     (stat_pre_active),
    .stat_tx_exp_frame   (stat_tx_exp_frame),
    .stat_tx_pre_frame   (stat_tx_pre_frame),
    .stat_tx_fragment    (stat_tx_fragment),
    .stat_tx_hold        (stat_tx_hold),
    .stat_tx_discard     (stat_tx_discard),
    .express_cut_allowed (express_cut_allowed),
    .express_start_held  (express_start_held)
  );

  mms_tx_frame u_tx_frame (
    .clk                   (core_clk),
    .cmd_valid             (cmd_valid),
    .cmd_data              (cmd_data),
    .cmd_consume           (cmd_consume),
    .cmd_shift             (cmd_shift),
    .cmd_tail              (cmd_tail),
    .cmd_fill              (cmd_fill),
    .cmd_error             (cmd_error),
    .cmd_check             (cmd_check),
    .cmd_head_lo           (cmd_head_lo),
    .cmd_head_hi           (cmd_head_hi),
    .cmd_delimiter         (cmd_delimiter),
    .cmd_start             (cmd_start),
    .cmd_term              (cmd_term),
    .cmd_express           (cmd_express),
    .exp_fcs               (tx_exp_fcs),
    .pre_fcs               (tx_pre_fcs),
    .pre_mcrc              (tx_pre_mcrc),
    .fifo_wr_en            (tx_fifo_wr_en),
    .fifo_wr_data          (tx_fifo_wr_data),
    .fifo_wr_express_start (tx_fifo_wr_express_start)
  );

  mms_verify u_verify (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .cfg_pre_enable     (cfg_pre_enable_q),
    .cfg_verify_disable (cfg_verify_disable_q),
    .cfg_verify_time    (cfg_verify_time_q),
    .link_fail          (link_fail),
    .tx_abort           (tx_abort),
    .verify_seen        (rx_verify_seen),
    .respond_seen       (rx_respond_seen),
    .verify_req         (verify_req),
    .respond_req        (respond_req),
    .verify_start       (verify_start),
    .respond_start      (respond_start),
    .verify_sent        (verify_sent),
    .verify_left        (verify_left),
    .respond_left       (respond_left),
    .preempt_allowed    (preempt_allowed),
    .status             (stat_verify_status)
  );

  // EDGE REGISTERS OF THE CORE-SIDE OUTPUTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      rx_frag_valid <= 1'b0;
      rx_frag_start <= 1'b0;
      rx_frag_end <= 1'b0;
      rx_frag_done <= 1'b0;
      rx_frag_error <= 1'b0;
      rx_frag_bytes <= 5'd0;
      stat_rx_exp_frame <= 1'b0;
      stat_rx_exp_error <= 1'b0;
      stat_rx_exp_overflow <= 1'b0;
      stat_rx_fragment <= 1'b0;
      stat_rx_smd_error <= 1'b0;
      stat_rx_assembly_error <= 1'b0;
      stat_rx_pre_fcs_error <= 1'b0;
    end else begin
      rx_frag_valid <= frag_valid;
      rx_frag_start <= frag_start;
      rx_frag_end <= frag_end;
      rx_frag_done <= frag_done;
      rx_frag_error <= frag_error;
      rx_frag_bytes <= frag_valid ? frag_bytes : 5'd0;
      stat_rx_exp_frame <= rx_exp_frame_event;
      stat_rx_exp_error <= rx_exp_error_event;
      stat_rx_exp_overflow <= rx_exp_overflow_event;
      stat_rx_fragment <= rx_fragment_event;
      stat_rx_smd_error <= rx_smd_error_event;
      stat_rx_assembly_error <= rx_assembly_error_event;
      stat_rx_pre_fcs_error <= rx_pre_fcs_error_event;
    end
  end

  // Data needs no reset: it is read only with its valid
  always_ff @(posedge core_clk) begin
    rx_frag_data <= frag_data;
  end

  // EXPRESS CUT BOUND
  // The PCS word that holds an express frame's /S/ reaches the FIFO write port within 9 core
  // cycles of the first cycle in which its start word waits and may go.
  logic bound_start;
  logic bound_write;
  logic bound_live;
  logic bound_quiet;

  assign bound_start = ((exp_valid && exp_payload[7]) || express_start_held) && express_cut_allowed;
  assign bound_write = tx_fifo_wr_en && tx_fifo_wr_express_start;
  assign bound_live = core_rst_sync_n && !tx_abort;
  assign bound_quiet = bound_live && !bound_write;

  a_express_cut_bound: assert property (@(posedge core_clk) disable iff (!bound_live)
    $past(bound_start && bound_quiet, 9) && $past(bound_quiet, 8) && $past(bound_quiet, 7)
      && $past(bound_quiet, 6) && $past(bound_quiet, 5) && $past(bound_quiet, 4)
      && $past(bound_quiet, 3) && $past(bound_quiet, 2) && $past(bound_quiet, 1)
      |-> bound_write);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
