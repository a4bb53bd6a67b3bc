// Four-port MAC merge sublayer top: partitions, reassembly, registers and stream slices.
module mms_top (
  // CORE AND CONFIGURATION
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  output logic         cfg_phase,

  // PORT 0
  input  logic         p0_rx_clk,
  input  logic         p0_rx_rst_n,
  input  logic         p0_tx_clk,
  input  logic         p0_tx_rst_n,
  input  logic [127:0] p0_pcs_rx_data,
  input  logic [15:0]  p0_pcs_rx_ctrl,
  output logic [127:0] p0_pcs_tx_data,
  output logic [15:0]  p0_pcs_tx_ctrl,
  output logic         p0_rx_exp_valid,
  input  logic         p0_rx_exp_ready,
  output logic [127:0] p0_rx_exp_data,
  output logic         p0_rx_exp_start,
  output logic         p0_rx_exp_end,
  output logic [4:0]   p0_rx_exp_bytes,
  output logic         p0_rx_exp_error,
  output logic         p0_rx_pre_valid,
  input  logic         p0_rx_pre_ready,
  output logic [127:0] p0_rx_pre_data,
  output logic         p0_rx_pre_start,
  output logic         p0_rx_pre_end,
  output logic [4:0]   p0_rx_pre_bytes,
  output logic         p0_rx_pre_error,
  input  logic         p0_tx_exp_valid,
  output logic         p0_tx_exp_ready,
  input  logic [127:0] p0_tx_exp_data,
  input  logic         p0_tx_exp_start,
  input  logic         p0_tx_exp_end,
  input  logic [4:0]   p0_tx_exp_bytes,
  input  logic         p0_tx_exp_error,
  input  logic         p0_tx_pre_valid,
  output logic         p0_tx_pre_ready,
  input  logic [127:0] p0_tx_pre_data,
  input  logic         p0_tx_pre_start,
  input  logic         p0_tx_pre_end,
  input  logic [4:0]   p0_tx_pre_bytes,
  input  logic         p0_tx_pre_error,
  input  logic         p0_hold_req,
  input  logic         p0_axi_awvalid,
  output logic         p0_axi_awready,
  input  logic [11:0]  p0_axi_awaddr,
  input  logic         p0_axi_wvalid,
  output logic         p0_axi_wready,
  input  logic [31:0]  p0_axi_wdata,
  input  logic [3:0]   p0_axi_wstrb,
  output logic         p0_axi_bvalid,
  input  logic         p0_axi_bready,
  output logic [1:0]   p0_axi_bresp,
  input  logic         p0_axi_arvalid,
  output logic         p0_axi_arready,
  input  logic [11:0]  p0_axi_araddr,
  output logic         p0_axi_rvalid,
  input  logic         p0_axi_rready,
  output logic [31:0]  p0_axi_rdata,
  output logic [1:0]   p0_axi_rresp,

  // PORT 1
  input  logic         p1_rx_clk,
  input  logic         p1_rx_rst_n,
  input  logic         p1_tx_clk,
  input  logic         p1_tx_rst_n,
  input  logic [127:0] p1_pcs_rx_data,
  input  logic [15:0]  p1_pcs_rx_ctrl,
  output logic [127:0] p1_pcs_tx_data,
  output logic [15:0]  p1_pcs_tx_ctrl,
  output logic         p1_rx_exp_valid,
  input  logic         p1_rx_exp_ready,
  output logic [127:0] p1_rx_exp_data,
  output logic         p1_rx_exp_start,
  output logic         p1_rx_exp_end,
  output logic [4:0]   p1_rx_exp_bytes,
  output logic         p1_rx_exp_error,
  output logic         p1_rx_pre_valid,
  input  logic         p1_rx_pre_ready,
  output logic [127:0] p1_rx_pre_data,
  output logic         p1_rx_pre_start,
  output logic         p1_rx_pre_end,
  output logic [4:0]   p1_rx_pre_bytes,
  output logic         p1_rx_pre_error,
  input  logic         p1_tx_exp_valid,
  output logic         p1_tx_exp_ready,
  input  logic [127:0] p1_tx_exp_data,
  input  logic         p1_tx_exp_start,
  input  logic         p1_tx_exp_end,
  input  logic [4:0]   p1_tx_exp_bytes,
  input  logic         p1_tx_exp_error,
  input  logic         p1_tx_pre_valid,
  output logic         p1_tx_pre_ready,
  input  logic [127:0] p1_tx_pre_data,
  input  logic         p1_tx_pre_start,
  input  logic         p1_tx_pre_end,
  input  logic [4:0]   p1_tx_pre_bytes,
  input  logic         p1_tx_pre_error,
  input  logic         p1_hold_req,
  input  logic         p1_axi_awvalid,
  output logic         p1_axi_awready,
  input  logic [11:0]  p1_axi_awaddr,
  input  logic         p1_axi_wvalid,
  output logic         p1_axi_wready,
  input  logic [31:0]  p1_axi_wdata,
  input  logic [3:0]   p1_axi_wstrb,
  output logic         p1_axi_bvalid,
  input  logic         p1_axi_bready,
  output logic [1:0]   p1_axi_bresp,
  input  logic         p1_axi_arvalid,
  output logic         p1_axi_arready,
  input  logic [11:0]  p1_axi_araddr,
  output logic         p1_axi_rvalid,
  input  logic         p1_axi_rready,
  output logic [31:0]  p1_axi_rdata,
  output logic [1:0]   p1_axi_rresp,

  // PORT 2
  input  logic         p2_rx_clk,
  input  logic         p2_rx_rst_n,
  input  logic         p2_tx_clk,
  input  logic         p2_tx_rst_n,
  input  logic [127:0] p2_pcs_rx_data,
  input  logic [15:0]  p2_pcs_rx_ctrl,
  output logic [127:0] p2_pcs_tx_data,
  output logic [15:0]  p2_pcs_tx_ctrl,
  output logic         p2_rx_exp_valid,
  input  logic         p2_rx_exp_ready,
  output logic [127:0] p2_rx_exp_data,
  output logic         p2_rx_exp_start,
  output logic         p2_rx_exp_end,
  output logic [4:0]   p2_rx_exp_bytes,
  output logic         p2_rx_exp_error,
  output logic         p2_rx_pre_valid,
  input  logic         p2_rx_pre_ready,
  output logic [127:0] p2_rx_pre_data,
  output logic         p2_rx_pre_start,
  output logic         p2_rx_pre_end,
  output logic [4:0]   p2_rx_pre_bytes,
  output logic         p2_rx_pre_error,
  input  logic         p2_tx_exp_valid,
  output logic         p2_tx_exp_ready,
  input  logic [127:0] p2_tx_exp_data,
  input  logic         p2_tx_exp_start,
  input  logic         p2_tx_exp_end,
  input  logic [4:0]   p2_tx_exp_bytes,
  input  logic         p2_tx_exp_error,
  input  logic         p2_tx_pre_valid,
  output logic         p2_tx_pre_ready,
  input  logic [127:0] p2_tx_pre_data,
  input  logic         p2_tx_pre_start,
  input  logic         p2_tx_pre_end,
  input  logic [4:0]   p2_tx_pre_bytes,
  input  logic         p2_tx_pre_error,
  input  logic         p2_hold_req,
  input  logic         p2_axi_awvalid,
  output logic         p2_axi_awready,
  input  logic [11:0]  p2_axi_awaddr,
  input  logic         p2_axi_wvalid,
  output logic         p2_axi_wready,
  input  logic [31:0]  p2_axi_wdata,
  input  logic [3:0]   p2_axi_wstrb,
  output logic         p2_axi_bvalid,
  input  logic         p2_axi_bready,
  output logic [1:0]   p2_axi_bresp,
  input  logic         p2_axi_arvalid,
  output logic         p2_axi_arready,
  input  logic [11:0]  p2_axi_araddr,
  output logic         p2_axi_rvalid,
  input  logic         p2_axi_rready,
  output logic [31:0]  p2_axi_rdata,
  output logic [1:0]   p2_axi_rresp,

  // PORT 3
  input  logic         p3_rx_clk,
  input  logic         p3_rx_rst_n,
  input  logic         p3_tx_clk,
  input  logic         p3_tx_rst_n,
  input  logic [127:0] p3_pcs_rx_data,
  input  logic [15:0]  p3_pcs_rx_ctrl,
  output logic [127:0] p3_pcs_tx_data,
  output logic [15:0]  p3_pcs_tx_ctrl,
  output logic         p3_rx_exp_valid,
  input  logic         p3_rx_exp_ready,
  output logic [127:0] p3_rx_exp_data,
  output logic         p3_rx_exp_start,
  output logic         p3_rx_exp_end,
  output logic [4:0]   p3_rx_exp_bytes,
  output logic         p3_rx_exp_error,
  output logic         p3_rx_pre_valid,
  input  logic         p3_rx_pre_ready,
  output logic [127:0] p3_rx_pre_data,
  output logic         p3_rx_pre_start,
  output logic         p3_rx_pre_end,
  output logic [4:0]   p3_rx_pre_bytes,
  output logic         p3_rx_pre_error,
  input  logic         p3_tx_exp_valid,
  output logic         p3_tx_exp_ready,
  input  logic [127:0] p3_tx_exp_data,
  input  logic         p3_tx_exp_start,
  input  logic         p3_tx_exp_end,
  input  logic [4:0]   p3_tx_exp_bytes,
  input  logic         p3_tx_exp_error,
  input  logic         p3_tx_pre_valid,
  output logic         p3_tx_pre_ready,
  input  logic [127:0] p3_tx_pre_data,
  input  logic         p3_tx_pre_start,
  input  logic         p3_tx_pre_end,
  input  logic [4:0]   p3_tx_pre_bytes,
  input  logic         p3_tx_pre_error,
  input  logic         p3_hold_req,
  input  logic         p3_axi_awvalid,
  output logic         p3_axi_awready,
  input  logic [11:0]  p3_axi_awaddr,
  input  logic         p3_axi_wvalid,
  output logic         p3_axi_wready,
  input  logic [31:0]  p3_axi_wdata,
  input  logic [3:0]   p3_axi_wstrb,
  output logic         p3_axi_bvalid,
  input  logic         p3_axi_bready,
  output logic [1:0]   p3_axi_bresp,
  input  logic         p3_axi_arvalid,
  output logic         p3_axi_arready,
  input  logic [11:0]  p3_axi_araddr,
  output logic         p3_axi_rvalid,
  input  logic         p3_axi_rready,
  output logic [31:0]  p3_axi_rdata,
  output logic [1:0]   p3_axi_rresp,

  // SCAN (chains 0 to 15 in the partitions, four each; 16 and 17 top core_clk; 18 top cfg_clk)
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  import mms_pkg::*;

  localparam int STREAM_WIDTH = 136;    // data, start, end, bytes, error

  // CLOCKS AND RESETS
  logic       cfg_clk;
  logic       core_reset_n;
  logic       cfg_reset_n;
  logic       cfg_reset_core_n;
  logic       cfg_logic_rst_n;
  logic       divider_rst_n;
  logic       divider_phase;
  logic [9:0] cfg_release_q;
  logic       cfg_hold_n_q;
  logic       cfg_phase_q;

  // Reset synchronizers
  mms_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  mms_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_reset_n)
  );

  mms_reset_sync u_cfg_rst_core_sync (
    .clk       (core_clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_reset_core_n)
  );

  // CONFIGURATION CLOCK
  // The divider runs through a configuration reset, so the cfg flops take the reset on every
  // cfg_clk edge while it lasts, from any power-up state. A divider stopped in the reset could stop
  // before the first edge after power-up and leave the AXI outputs undefined at the first enabled
  // edge after the reset. When the reset ends, the divider stops for one core cycle and restarts in
  // a fixed phase, so the AXI port leaves reset a fixed number of core edges after the pin rises.
  // cfg_release_q holds the core-side reset delayed by 1 to 10 core edges.
  always_ff @(posedge core_clk) begin
    cfg_release_q <= {cfg_release_q[8:0], cfg_reset_core_n};
  end

  // The cfg flops stay in reset for eight core cycles after the restart, past the last edge at
  // which the cfg_clk synchronizer can release, so the release edge depends on the core side alone.
  // cfg_hold_n_q changes only on core edges without a cfg_clk edge, so cfg flops never sample it
  // in the edge at which it changes (cfg_clk rises a delta after core_clk in simulation)
  always_ff @(posedge core_clk) begin
    if (!divider_phase) begin
      cfg_hold_n_q <= cfg_reset_core_n && cfg_release_q[9];
    end
  end

  assign divider_rst_n = !cfg_release_q[0] || cfg_release_q[1];
  assign cfg_logic_rst_n = cfg_reset_n && cfg_hold_n_q;

  mms_clk_div2 u_clk_div (
    .clk       (core_clk),
    .rst_n     (divider_rst_n),
    .test_mode (test_mode),
    .clk_out   (cfg_clk),
    .phase     (divider_phase)
  );

  // Phase output register
  // The divider's phase alternates while it runs, so its next value is its inverse. The release
  // chain clears it in the core cycles that end on the sixth and seventh edges after the release,
  // around the divider's stop, where cfg_clk does not rise.
  always_ff @(posedge core_clk) begin
    cfg_phase_q <= (!cfg_reset_core_n || cfg_release_q[1]) && !divider_phase;
  end

  assign cfg_phase = cfg_phase_q;

  // SCAN
  // Chains 16 to 18 through the top's own flops are stitched after placement
  assign scan_out[18:16] = '0;

  // PORT 0
  logic         p0_exp_valid;
  logic         p0_exp_ready;
  logic [127:0] p0_exp_data;
  logic         p0_exp_start;
  logic         p0_exp_end;
  logic [4:0]   p0_exp_bytes;
  logic         p0_exp_error;
  logic         p0_frag_valid;
  logic [127:0] p0_frag_data;
  logic         p0_frag_start;
  logic         p0_frag_end;
  logic [4:0]   p0_frag_bytes;
  logic         p0_frag_done;
  logic         p0_frag_error;
  logic         p0_pre_valid;
  logic         p0_pre_ready;
  logic [127:0] p0_pre_data;
  logic         p0_pre_start;
  logic         p0_pre_end;
  logic [4:0]   p0_pre_bytes;
  logic         p0_pre_error;
  logic         p0_cfg_pre_enable;
  logic         p0_cfg_verify_disable;
  logic [15:0]  p0_cfg_verify_time;
  logic [2:0]   p0_verify_status;
  logic         p0_pre_active;
  logic         p0_stat_tx_exp_frame;
  logic         p0_stat_tx_pre_frame;
  logic         p0_stat_tx_fragment;
  logic         p0_stat_tx_hold;
  logic         p0_stat_tx_abort;
  logic         p0_stat_tx_discard;
  logic         p0_stat_rx_exp_frame;
  logic         p0_stat_rx_exp_error;
  logic         p0_stat_rx_exp_overflow;
  logic         p0_stat_rx_fragment;
  logic         p0_stat_rx_smd_error;
  logic         p0_stat_rx_assembly_error;
  logic         p0_stat_rx_pre_fcs_error;
  logic         p0_stat_frame;
  logic         p0_stat_drop;
  logic         p0_stat_oversize;

  mms_port u_port0 (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .rx_clk                 (p0_rx_clk),
    .rx_rst_n               (p0_rx_rst_n),
    .tx_clk                 (p0_tx_clk),
    .tx_rst_n               (p0_tx_rst_n),
    .pcs_rx_data            (p0_pcs_rx_data),
    .pcs_rx_ctrl            (p0_pcs_rx_ctrl),
    .pcs_tx_data            (p0_pcs_tx_data),
    .pcs_tx_ctrl            (p0_pcs_tx_ctrl),
    .rx_exp_valid           (p0_exp_valid),
    .rx_exp_ready           (p0_exp_ready),
    .rx_exp_data            (p0_exp_data),
    .rx_exp_start           (p0_exp_start),
    .rx_exp_end             (p0_exp_end),
    .rx_exp_bytes           (p0_exp_bytes),
    .rx_exp_error           (p0_exp_error),
    .rx_frag_valid          (p0_frag_valid),
    .rx_frag_data           (p0_frag_data),
    .rx_frag_start          (p0_frag_start),
    .rx_frag_end            (p0_frag_end),
    .rx_frag_bytes          (p0_frag_bytes),
    .rx_frag_done           (p0_frag_done),
    .rx_frag_error          (p0_frag_error),
    .tx_exp_valid           (p0_tx_exp_valid),
    .tx_exp_ready           (p0_tx_exp_ready),
    .tx_exp_data            (p0_tx_exp_data),
    .tx_exp_start           (p0_tx_exp_start),
    .tx_exp_end             (p0_tx_exp_end),
    .tx_exp_bytes           (p0_tx_exp_bytes),
    .tx_exp_error           (p0_tx_exp_error),
    .tx_pre_valid           (p0_tx_pre_valid),
    .tx_pre_ready           (p0_tx_pre_ready),
    .tx_pre_data            (p0_tx_pre_data),
    .tx_pre_start           (p0_tx_pre_start),
    .tx_pre_end             (p0_tx_pre_end),
    .tx_pre_bytes           (p0_tx_pre_bytes),
    .tx_pre_error           (p0_tx_pre_error),
    .hold_req               (p0_hold_req),
    .cfg_pre_enable         (p0_cfg_pre_enable),
    .cfg_verify_disable     (p0_cfg_verify_disable),
    .cfg_verify_time        (p0_cfg_verify_time),
    .stat_verify_status     (p0_verify_status),
    .stat_pre_active        (p0_pre_active),
    .stat_tx_exp_frame      (p0_stat_tx_exp_frame),
    .stat_tx_pre_frame      (p0_stat_tx_pre_frame),
    .stat_tx_fragment       (p0_stat_tx_fragment),
    .stat_tx_hold           (p0_stat_tx_hold),
    .stat_tx_abort          (p0_stat_tx_abort),
    .stat_tx_discard        (p0_stat_tx_discard),
    .stat_rx_exp_frame      (p0_stat_rx_exp_frame),
    .stat_rx_exp_error      (p0_stat_rx_exp_error),
    .stat_rx_exp_overflow   (p0_stat_rx_exp_overflow),
    .stat_rx_fragment       (p0_stat_rx_fragment),
    .stat_rx_smd_error      (p0_stat_rx_smd_error),
    .stat_rx_assembly_error (p0_stat_rx_assembly_error),
    .stat_rx_pre_fcs_error  (p0_stat_rx_pre_fcs_error),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3:0]),
    .scan_out               (scan_out[3:0])
  );

  mms_reasm u_reasm0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .frag_valid    (p0_frag_valid),
    .frag_data     (p0_frag_data),
    .frag_start    (p0_frag_start),
    .frag_end      (p0_frag_end),
    .frag_bytes    (p0_frag_bytes),
    .frag_done     (p0_frag_done),
    .frag_error    (p0_frag_error),
    .out_valid     (p0_pre_valid),
    .out_ready     (p0_pre_ready),
    .out_data      (p0_pre_data),
    .out_start     (p0_pre_start),
    .out_end       (p0_pre_end),
    .out_bytes     (p0_pre_bytes),
    .out_error     (p0_pre_error),
    .stat_frame    (p0_stat_frame),
    .stat_drop     (p0_stat_drop),
    .stat_oversize (p0_stat_oversize)
  );

  mms_regs u_regs0 (
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_logic_rst_n),
    .core_clk               (core_clk),
    .core_rst_n             (core_reset_n),
    .core_phase             (divider_phase),
    .axi_awvalid            (p0_axi_awvalid),
    .axi_awready            (p0_axi_awready),
    .axi_awaddr             (p0_axi_awaddr),
    .axi_wvalid             (p0_axi_wvalid),
    .axi_wready             (p0_axi_wready),
    .axi_wdata              (p0_axi_wdata),
    .axi_wstrb              (p0_axi_wstrb),
    .axi_bvalid             (p0_axi_bvalid),
    .axi_bready             (p0_axi_bready),
    .axi_bresp              (p0_axi_bresp),
    .axi_arvalid            (p0_axi_arvalid),
    .axi_arready            (p0_axi_arready),
    .axi_araddr             (p0_axi_araddr),
    .axi_rvalid             (p0_axi_rvalid),
    .axi_rready             (p0_axi_rready),
    .axi_rdata              (p0_axi_rdata),
    .axi_rresp              (p0_axi_rresp),
    .cfg_pre_enable         (p0_cfg_pre_enable),
    .cfg_verify_disable     (p0_cfg_verify_disable),
    .cfg_verify_time        (p0_cfg_verify_time),
    .verify_status          (p0_verify_status),
    .pre_active             (p0_pre_active),
    .stat_tx_exp_frame      (p0_stat_tx_exp_frame),
    .stat_tx_pre_frame      (p0_stat_tx_pre_frame),
    .stat_tx_fragment       (p0_stat_tx_fragment),
    .stat_tx_hold           (p0_stat_tx_hold),
    .stat_tx_abort          (p0_stat_tx_abort),
    .stat_tx_discard        (p0_stat_tx_discard),
    .stat_rx_exp_frame      (p0_stat_rx_exp_frame),
    .stat_rx_exp_error      (p0_stat_rx_exp_error),
    .stat_rx_exp_overflow   (p0_stat_rx_exp_overflow),
    .stat_rx_fragment       (p0_stat_rx_fragment),
    .stat_rx_smd_error      (p0_stat_rx_smd_error),
    .stat_rx_assembly_error (p0_stat_rx_assembly_error),
    .stat_rx_pre_fcs_error  (p0_stat_rx_pre_fcs_error),
    .stat_frame             (p0_stat_frame),
    .stat_drop              (p0_stat_drop),
    .stat_oversize          (p0_stat_oversize)
  );

  mms_stream_reg #(
    .WIDTH (STREAM_WIDTH)
  ) u_rx_exp_reg0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (p0_exp_valid),
    .in_ready    (p0_exp_ready),
    .in_payload  ({p0_exp_data, p0_exp_start, p0_exp_end, p0_exp_bytes, p0_exp_error}),
    .out_valid   (p0_rx_exp_valid),
    .out_ready   (p0_rx_exp_ready),
    .out_payload ({p0_rx_exp_data, p0_rx_exp_start, p0_rx_exp_end, p0_rx_exp_bytes, p0_rx_exp_error})
  );

  mms_stream_reg #(
    .WIDTH (STREAM_WIDTH)
  ) u_rx_pre_reg0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (p0_pre_valid),
    .in_ready    (p0_pre_ready),
    .in_payload  ({p0_pre_data, p0_pre_start, p0_pre_end, p0_pre_bytes, p0_pre_error}),
    .out_valid   (p0_rx_pre_valid),
    .out_ready   (p0_rx_pre_ready),
    .out_payload ({p0_rx_pre_data, p0_rx_pre_start, p0_rx_pre_end, p0_rx_pre_bytes, p0_rx_pre_error})
  );

  // PORT 1
  logic         p1_exp_valid;
  logic         p1_exp_ready;
  logic [127:0] p1_exp_data;
  logic         p1_exp_start;
  logic         p1_exp_end;
  logic [4:0]   p1_exp_bytes;
  logic         p1_exp_error;
  logic         p1_frag_valid;
  logic [127:0] p1_frag_data;
  logic         p1_frag_start;
  logic         p1_frag_end;
  logic [4:0]   p1_frag_bytes;
  logic         p1_frag_done;
  logic         p1_frag_error;
  logic         p1_pre_valid;
  logic         p1_pre_ready;
  logic [127:0] p1_pre_data;
  logic         p1_pre_start;
  logic         p1_pre_end;
  logic [4:0]   p1_pre_bytes;
  logic         p1_pre_error;
  logic         p1_cfg_pre_enable;
  logic         p1_cfg_verify_disable;
  logic [15:0]  p1_cfg_verify_time;
  logic [2:0]   p1_verify_status;
  logic         p1_pre_active;
  logic         p1_stat_tx_exp_frame;
  logic         p1_stat_tx_pre_frame;
  logic         p1_stat_tx_fragment;
  logic         p1_stat_tx_hold;
  logic         p1_stat_tx_abort;
  logic         p1_stat_tx_discard;
  logic         p1_stat_rx_exp_frame;
  logic         p1_stat_rx_exp_error;
  logic         p1_stat_rx_exp_overflow;
  logic         p1_stat_rx_fragment;
  logic         p1_stat_rx_smd_error;
  logic         p1_stat_rx_assembly_error;
  logic         p1_stat_rx_pre_fcs_error;
  logic         p1_stat_frame;
  logic         p1_stat_drop;
  logic         p1_stat_oversize;

  mms_port u_port1 (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .rx_clk                 (p1_rx_clk),
    .rx_rst_n               (p1_rx_rst_n),
    .tx_clk                 (p1_tx_clk),
    .tx_rst_n               (p1_tx_rst_n),
    .pcs_rx_data            (p1_pcs_rx_data),
    .pcs_rx_ctrl            (p1_pcs_rx_ctrl),
    .pcs_tx_data            (p1_pcs_tx_data),
    .pcs_tx_ctrl            (p1_pcs_tx_ctrl),
    .rx_exp_valid           (p1_exp_valid),
    .rx_exp_ready           (p1_exp_ready),
    .rx_exp_data            (p1_exp_data),
    .rx_exp_start           (p1_exp_start),
    .rx_exp_end             (p1_exp_end),
    .rx_exp_bytes           (p1_exp_bytes),
    .rx_exp_error           (p1_exp_error),
    .rx_frag_valid          (p1_frag_valid),
    .rx_frag_data           (p1_frag_data),
    .rx_frag_start          (p1_frag_start),
    .rx_frag_end            (p1_frag_end),
    .rx_frag_bytes          (p1_frag_bytes),
    .rx_frag_done           (p1_frag_done),
    .rx_frag_error          (p1_frag_error),
    .tx_exp_valid           (p1_tx_exp_valid),
    .tx_exp_ready           (p1_tx_exp_ready),
    .tx_exp_data            (p1_tx_exp_data),
    .tx_exp_start           (p1_tx_exp_start),
    .tx_exp_end             (p1_tx_exp_end),
    .tx_exp_bytes           (p1_tx_exp_bytes),
    .tx_exp_error           (p1_tx_exp_error),
    .tx_pre_valid           (p1_tx_pre_valid),
    .tx_pre_ready           (p1_tx_pre_ready),
    .tx_pre_data            (p1_tx_pre_data),
    .tx_pre_start           (p1_tx_pre_start),
    .tx_pre_end             (p1_tx_pre_end),
    .tx_pre_bytes           (p1_tx_pre_bytes),
    .tx_pre_error           (p1_tx_pre_error),
    .hold_req               (p1_hold_req),
    .cfg_pre_enable         (p1_cfg_pre_enable),
    .cfg_verify_disable     (p1_cfg_verify_disable),
    .cfg_verify_time        (p1_cfg_verify_time),
    .stat_verify_status     (p1_verify_status),
    .stat_pre_active        (p1_pre_active),
    .stat_tx_exp_frame      (p1_stat_tx_exp_frame),
    .stat_tx_pre_frame      (p1_stat_tx_pre_frame),
    .stat_tx_fragment       (p1_stat_tx_fragment),
    .stat_tx_hold           (p1_stat_tx_hold),
    .stat_tx_abort          (p1_stat_tx_abort),
    .stat_tx_discard        (p1_stat_tx_discard),
    .stat_rx_exp_frame      (p1_stat_rx_exp_frame),
    .stat_rx_exp_error      (p1_stat_rx_exp_error),
    .stat_rx_exp_overflow   (p1_stat_rx_exp_overflow),
    .stat_rx_fragment       (p1_stat_rx_fragment),
    .stat_rx_smd_error      (p1_stat_rx_smd_error),
    .stat_rx_assembly_error (p1_stat_rx_assembly_error),
    .stat_rx_pre_fcs_error  (p1_stat_rx_pre_fcs_error),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:4]),
    .scan_out               (scan_out[7:4])
  );

  mms_reasm u_reasm1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .frag_valid    (p1_frag_valid),
    .frag_data     (p1_frag_data),
    .frag_start    (p1_frag_start),
    .frag_end      (p1_frag_end),
    .frag_bytes    (p1_frag_bytes),
    .frag_done     (p1_frag_done),
    .frag_error    (p1_frag_error),
    .out_valid     (p1_pre_valid),
    .out_ready     (p1_pre_ready),
    .out_data      (p1_pre_data),
    .out_start     (p1_pre_start),
    .out_end       (p1_pre_end),
    .out_bytes     (p1_pre_bytes),
    .out_error     (p1_pre_error),
    .stat_frame    (p1_stat_frame),
    .stat_drop     (p1_stat_drop),
    .stat_oversize (p1_stat_oversize)
  );

  mms_regs u_regs1 (
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_logic_rst_n),
    .core_clk               (core_clk),
    .core_rst_n             (core_reset_n),
    .core_phase             (divider_phase),
    .axi_awvalid            (p1_axi_awvalid),
    .axi_awready            (p1_axi_awready),
    .axi_awaddr             (p1_axi_awaddr),
    .axi_wvalid             (p1_axi_wvalid),
    .axi_wready             (p1_axi_wready),
    .axi_wdata              (p1_axi_wdata),
    .axi_wstrb              (p1_axi_wstrb),
    .axi_bvalid             (p1_axi_bvalid),
    .axi_bready             (p1_axi_bready),
    .axi_bresp              (p1_axi_bresp),
    .axi_arvalid            (p1_axi_arvalid),
    .axi_arready            (p1_axi_arready),
    .axi_araddr             (p1_axi_araddr),
    .axi_rvalid             (p1_axi_rvalid),
    .axi_rready             (p1_axi_rready),
    .axi_rdata              (p1_axi_rdata),
    .axi_rresp              (p1_axi_rresp),
    .cfg_pre_enable         (p1_cfg_pre_enable),
    .cfg_verify_disable     (p1_cfg_verify_disable),
    .cfg_verify_time        (p1_cfg_verify_time),
    .verify_status          (p1_verify_status),
    .pre_active             (p1_pre_active),
    .stat_tx_exp_frame      (p1_stat_tx_exp_frame),
    .stat_tx_pre_frame      (p1_stat_tx_pre_frame),
    .stat_tx_fragment       (p1_stat_tx_fragment),
    .stat_tx_hold           (p1_stat_tx_hold),
    .stat_tx_abort          (p1_stat_tx_abort),
    .stat_tx_discard        (p1_stat_tx_discard),
    .stat_rx_exp_frame      (p1_stat_rx_exp_frame),
    .stat_rx_exp_error      (p1_stat_rx_exp_error),
    .stat_rx_exp_overflow   (p1_stat_rx_exp_overflow),
    .stat_rx_fragment       (p1_stat_rx_fragment),
    .stat_rx_smd_error      (p1_stat_rx_smd_error),
    .stat_rx_assembly_error (p1_stat_rx_assembly_error),
    .stat_rx_pre_fcs_error  (p1_stat_rx_pre_fcs_error),
    .stat_frame             (p1_stat_frame),
    .stat_drop              (p1_stat_drop),
    .stat_oversize          (p1_stat_oversize)
  );

  mms_stream_reg #(
    .WIDTH (STREAM_WIDTH)
  ) u_rx_exp_reg1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (p1_exp_valid),
    .in_ready    (p1_exp_ready),
    .in_payload  ({p1_exp_data, p1_exp_start, p1_exp_end, p1_exp_bytes, p1_exp_error}),
    .out_valid   (p1_rx_exp_valid),
    .out_ready   (p1_rx_exp_ready),
    .out_payload ({p1_rx_exp_data, p1_rx_exp_start, p1_rx_exp_end, p1_rx_exp_bytes, p1_rx_exp_error})
  );

  mms_stream_reg #(
    .WIDTH (STREAM_WIDTH)
  ) u_rx_pre_reg1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (p1_pre_valid),
    .in_ready    (p1_pre_ready),
    .in_payload  ({p1_pre_data, p1_pre_start, p1_pre_end, p1_pre_bytes, p1_pre_error}),
    .out_valid   (p1_rx_pre_valid),
    .out_ready   (p1_rx_pre_ready),
    .out_payload ({p1_rx_pre_data, p1_rx_pre_start, p1_rx_pre_end, p1_rx_pre_bytes, p1_rx_pre_error})
  );

  // PORT 2
  logic         p2_exp_valid;
  logic         p2_exp_ready;
  logic [127:0] p2_exp_data;
  logic         p2_exp_start;
  logic         p2_exp_end;
  logic [4:0]   p2_exp_bytes;
  logic         p2_exp_error;
  logic         p2_frag_valid;
  logic [127:0] p2_frag_data;
  logic         p2_frag_start;
  logic         p2_frag_end;
  logic [4:0]   p2_frag_bytes;
  logic         p2_frag_done;
  logic         p2_frag_error;
  logic         p2_pre_valid;
  logic         p2_pre_ready;
  logic [127:0] p2_pre_data;
  logic         p2_pre_start;
  logic         p2_pre_end;
  logic [4:0]   p2_pre_bytes;
  logic         p2_pre_error;
  logic         p2_cfg_pre_enable;
  logic         p2_cfg_verify_disable;
  logic [15:0]  p2_cfg_verify_time;
  logic [2:0]   p2_verify_status;
  logic         p2_pre_active;
  logic         p2_stat_tx_exp_frame;
  logic         p2_stat_tx_pre_frame;
  logic         p2_stat_tx_fragment;
  logic         p2_stat_tx_hold;
  logic         p2_stat_tx_abort;
  logic         p2_stat_tx_discard;
  logic         p2_stat_rx_exp_frame;
  logic         p2_stat_rx_exp_error;
  logic         p2_stat_rx_exp_overflow;
  logic         p2_stat_rx_fragment;
  logic         p2_stat_rx_smd_error;
  logic         p2_stat_rx_assembly_error;
  logic         p2_stat_rx_pre_fcs_error;
  logic         p2_stat_frame;
  logic         p2_stat_drop;
  logic         p2_stat_oversize;

  mms_port u_port2 (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .rx_clk                 (p2_rx_clk),
    .rx_rst_n               (p2_rx_rst_n),
    .tx_clk                 (p2_tx_clk),
    .tx_rst_n               (p2_tx_rst_n),
    .pcs_rx_data            (p2_pcs_rx_data),
    .pcs_rx_ctrl            (p2_pcs_rx_ctrl),
    .pcs_tx_data            (p2_pcs_tx_data),
    .pcs_tx_ctrl            (p2_pcs_tx_ctrl),
    .rx_exp_valid           (p2_exp_valid),
    .rx_exp_ready           (p2_exp_ready),
    .rx_exp_data            (p2_exp_data),
    .rx_exp_start           (p2_exp_start),
    .rx_exp_end             (p2_exp_end),
    .rx_exp_bytes           (p2_exp_bytes),
    .rx_exp_error           (p2_exp_error),
    .rx_frag_valid          (p2_frag_valid),
    .rx_frag_data           (p2_frag_data),
    .rx_frag_start          (p2_frag_start),
    .rx_frag_end            (p2_frag_end),
    .rx_frag_bytes          (p2_frag_bytes),
    .rx_frag_done           (p2_frag_done),
    .rx_frag_error          (p2_frag_error),
    .tx_exp_valid           (p2_tx_exp_valid),
    .tx_exp_ready           (p2_tx_exp_ready),
    .tx_exp_data            (p2_tx_exp_data),
    .tx_exp_start           (p2_tx_exp_start),
    .tx_exp_end             (p2_tx_exp_end),
    .tx_exp_bytes           (p2_tx_exp_bytes),
    .tx_exp_error           (p2_tx_exp_error),
    .tx_pre_valid           (p2_tx_pre_valid),
    .tx_pre_ready           (p2_tx_pre_ready),
    .tx_pre_data            (p2_tx_pre_data),
    .tx_pre_start           (p2_tx_pre_start),
    .tx_pre_end             (p2_tx_pre_end),
    .tx_pre_bytes           (p2_tx_pre_bytes),
    .tx_pre_error           (p2_tx_pre_error),
    .hold_req               (p2_hold_req),
    .cfg_pre_enable         (p2_cfg_pre_enable),
    .cfg_verify_disable     (p2_cfg_verify_disable),
    .cfg_verify_time        (p2_cfg_verify_time),
    .stat_verify_status     (p2_verify_status),
    .stat_pre_active        (p2_pre_active),
    .stat_tx_exp_frame      (p2_stat_tx_exp_frame),
    .stat_tx_pre_frame      (p2_stat_tx_pre_frame),
    .stat_tx_fragment       (p2_stat_tx_fragment),
    .stat_tx_hold           (p2_stat_tx_hold),
    .stat_tx_abort          (p2_stat_tx_abort),
    .stat_tx_discard        (p2_stat_tx_discard),
    .stat_rx_exp_frame      (p2_stat_rx_exp_frame),
    .stat_rx_exp_error      (p2_stat_rx_exp_error),
    .stat_rx_exp_overflow   (p2_stat_rx_exp_overflow),
    .stat_rx_fragment       (p2_stat_rx_fragment),
    .stat_rx_smd_error      (p2_stat_rx_smd_error),
    .stat_rx_assembly_error (p2_stat_rx_assembly_error),
    .stat_rx_pre_fcs_error  (p2_stat_rx_pre_fcs_error),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[11:8]),
    .scan_out               (scan_out[11:8])
  );

  mms_reasm u_reasm2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .frag_valid    (p2_frag_valid),
    .frag_data     (p2_frag_data),
    .frag_start    (p2_frag_start),
    .frag_end      (p2_frag_end),
    .frag_bytes    (p2_frag_bytes),
    .frag_done     (p2_frag_done),
    .frag_error    (p2_frag_error),
    .out_valid     (p2_pre_valid),
    .out_ready     (p2_pre_ready),
    .out_data      (p2_pre_data),
    .out_start     (p2_pre_start),
    .out_end       (p2_pre_end),
    .out_bytes     (p2_pre_bytes),
    .out_error     (p2_pre_error),
    .stat_frame    (p2_stat_frame),
    .stat_drop     (p2_stat_drop),
    .stat_oversize (p2_stat_oversize)
  );

  mms_regs u_regs2 (
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_logic_rst_n),
    .core_clk               (core_clk),
    .core_rst_n             (core_reset_n),
    .core_phase             (divider_phase),
    .axi_awvalid            (p2_axi_awvalid),
    .axi_awready            (p2_axi_awready),
    .axi_awaddr             (p2_axi_awaddr),
    .axi_wvalid             (p2_axi_wvalid),
    .axi_wready             (p2_axi_wready),
    .axi_wdata              (p2_axi_wdata),
    .axi_wstrb              (p2_axi_wstrb),
    .axi_bvalid             (p2_axi_bvalid),
    .axi_bready             (p2_axi_bready),
    .axi_bresp              (p2_axi_bresp),
    .axi_arvalid            (p2_axi_arvalid),
    .axi_arready            (p2_axi_arready),
    .axi_araddr             (p2_axi_araddr),
    .axi_rvalid             (p2_axi_rvalid),
    .axi_rready             (p2_axi_rready),
    .axi_rdata              (p2_axi_rdata),
    .axi_rresp              (p2_axi_rresp),
    .cfg_pre_enable         (p2_cfg_pre_enable),
    .cfg_verify_disable     (p2_cfg_verify_disable),
    .cfg_verify_time        (p2_cfg_verify_time),
    .verify_status          (p2_verify_status),
    .pre_active             (p2_pre_active),
    .stat_tx_exp_frame      (p2_stat_tx_exp_frame),
    .stat_tx_pre_frame      (p2_stat_tx_pre_frame),
    .stat_tx_fragment       (p2_stat_tx_fragment),
    .stat_tx_hold           (p2_stat_tx_hold),
    .stat_tx_abort          (p2_stat_tx_abort),
    .stat_tx_discard        (p2_stat_tx_discard),
    .stat_rx_exp_frame      (p2_stat_rx_exp_frame),
    .stat_rx_exp_error      (p2_stat_rx_exp_error),
    .stat_rx_exp_overflow   (p2_stat_rx_exp_overflow),
    .stat_rx_fragment       (p2_stat_rx_fragment),
    .stat_rx_smd_error      (p2_stat_rx_smd_error),
    .stat_rx_assembly_error (p2_stat_rx_assembly_error),
    .stat_rx_pre_fcs_error  (p2_stat_rx_pre_fcs_error),
    .stat_frame             (p2_stat_frame),
    .stat_drop              (p2_stat_drop),
    .stat_oversize          (p2_stat_oversize)
  );

  mms_stream_reg #(
    .WIDTH (STREAM_WIDTH)
  ) u_rx_exp_reg2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (p2_exp_valid),
    .in_ready    (p2_exp_ready),
    .in_payload  ({p2_exp_data, p2_exp_start, p2_exp_end, p2_exp_bytes, p2_exp_error}),
    .out_valid   (p2_rx_exp_valid),
    .out_ready   (p2_rx_exp_ready),
    .out_payload ({p2_rx_exp_data, p2_rx_exp_start, p2_rx_exp_end, p2_rx_exp_bytes, p2_rx_exp_error})
  );

  mms_stream_reg #(
    .WIDTH (STREAM_WIDTH)
  ) u_rx_pre_reg2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (p2_pre_valid),
    .in_ready    (p2_pre_ready),
    .in_payload  ({p2_pre_data, p2_pre_start, p2_pre_end, p2_pre_bytes, p2_pre_error}),
    .out_valid   (p2_rx_pre_valid),
    .out_ready   (p2_rx_pre_ready),
    .out_payload ({p2_rx_pre_data, p2_rx_pre_start, p2_rx_pre_end, p2_rx_pre_bytes, p2_rx_pre_error})
  );

  // PORT 3
  logic         p3_exp_valid;
  logic         p3_exp_ready;
  logic [127:0] p3_exp_data;
  logic         p3_exp_start;
  logic         p3_exp_end;
  logic [4:0]   p3_exp_bytes;
  logic         p3_exp_error;
  logic         p3_frag_valid;
  logic [127:0] p3_frag_data;
  logic         p3_frag_start;
  logic         p3_frag_end;
  logic [4:0]   p3_frag_bytes;
  logic         p3_frag_done;
  logic         p3_frag_error;
  logic         p3_pre_valid;
  logic         p3_pre_ready;
  logic [127:0] p3_pre_data;
  logic         p3_pre_start;
  logic         p3_pre_end;
  logic [4:0]   p3_pre_bytes;
  logic         p3_pre_error;
  logic         p3_cfg_pre_enable;
  logic         p3_cfg_verify_disable;
  logic [15:0]  p3_cfg_verify_time;
  logic [2:0]   p3_verify_status;
  logic         p3_pre_active;
  logic         p3_stat_tx_exp_frame;
  logic         p3_stat_tx_pre_frame;
  logic         p3_stat_tx_fragment;
  logic         p3_stat_tx_hold;
  logic         p3_stat_tx_abort;
  logic         p3_stat_tx_discard;
  logic         p3_stat_rx_exp_frame;
  logic         p3_stat_rx_exp_error;
  logic         p3_stat_rx_exp_overflow;
  logic         p3_stat_rx_fragment;
  logic         p3_stat_rx_smd_error;
  logic         p3_stat_rx_assembly_error;
  logic         p3_stat_rx_pre_fcs_error;
  logic         p3_stat_frame;
  logic         p3_stat_drop;
  logic         p3_stat_oversize;

  mms_port u_port3 (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .rx_clk                 (p3_rx_clk),
    .rx_rst_n               (p3_rx_rst_n),
    .tx_clk                 (p3_tx_clk),
    .tx_rst_n               (p3_tx_rst_n),
    .pcs_rx_data            (p3_pcs_rx_data),
    .pcs_rx_ctrl            (p3_pcs_rx_ctrl),
    .pcs_tx_data            (p3_pcs_tx_data),
    .pcs_tx_ctrl            (p3_pcs_tx_ctrl),
    .rx_exp_valid           (p3_exp_valid),
    .rx_exp_ready           (p3_exp_ready),
    .rx_exp_data            (p3_exp_data),
    .rx_exp_start           (p3_exp_start),
    .rx_exp_end             (p3_exp_end),
    .rx_exp_bytes           (p3_exp_bytes),
    .rx_exp_error           (p3_exp_error),
    .rx_frag_valid          (p3_frag_valid),
    .rx_frag_data           (p3_frag_data),
    .rx_frag_start          (p3_frag_start),
    .rx_frag_end            (p3_frag_end),
    .rx_frag_bytes          (p3_frag_bytes),
    .rx_frag_done           (p3_frag_done),
    .rx_frag_error          (p3_frag_error),
    .tx_exp_valid           (p3_tx_exp_valid),
    .tx_exp_ready           (p3_tx_exp_ready),
    .tx_exp_data            (p3_tx_exp_data),
    .tx_exp_start           (p3_tx_exp_start),
    .tx_exp_end             (p3_tx_exp_end),
    .tx_exp_bytes           (p3_tx_exp_bytes),
    .tx_exp_error           (p3_tx_exp_error),
    .tx_pre_valid           (p3_tx_pre_valid),
    .tx_pre_ready           (p3_tx_pre_ready),
    .tx_pre_data            (p3_tx_pre_data),
    .tx_pre_start           (p3_tx_pre_start),
    .tx_pre_end             (p3_tx_pre_end),
    .tx_pre_bytes           (p3_tx_pre_bytes),
    .tx_pre_error           (p3_tx_pre_error),
    .hold_req               (p3_hold_req),
    .cfg_pre_enable         (p3_cfg_pre_enable),
    .cfg_verify_disable     (p3_cfg_verify_disable),
    .cfg_verify_time        (p3_cfg_verify_time),
    .stat_verify_status     (p3_verify_status),
    .stat_pre_active        (p3_pre_active),
    .stat_tx_exp_frame      (p3_stat_tx_exp_frame),
    .stat_tx_pre_frame      (p3_stat_tx_pre_frame),
    .stat_tx_fragment       (p3_stat_tx_fragment),
    .stat_tx_hold           (p3_stat_tx_hold),
    .stat_tx_abort          (p3_stat_tx_abort),
    .stat_tx_discard        (p3_stat_tx_discard),
    .stat_rx_exp_frame      (p3_stat_rx_exp_frame),
    .stat_rx_exp_error      (p3_stat_rx_exp_error),
    .stat_rx_exp_overflow   (p3_stat_rx_exp_overflow),
    .stat_rx_fragment       (p3_stat_rx_fragment),
    .stat_rx_smd_error      (p3_stat_rx_smd_error),
    .stat_rx_assembly_error (p3_stat_rx_assembly_error),
    .stat_rx_pre_fcs_error  (p3_stat_rx_pre_fcs_error),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[15:12]),
    .scan_out               (scan_out[15:12])
  );

  mms_reasm u_reasm3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .frag_valid    (p3_frag_valid),
    .frag_data     (p3_frag_data),
    .frag_start    (p3_frag_start),
    .frag_end      (p3_frag_end),
    .frag_bytes    (p3_frag_bytes),
    .frag_done     (p3_frag_done),
    .frag_error    (p3_frag_error),
    .out_valid     (p3_pre_valid),
    .out_ready     (p3_pre_ready),
    .out_data      (p3_pre_data),
    .out_start     (p3_pre_start),
    .out_end       (p3_pre_end),
    .out_bytes     (p3_pre_bytes),
    .out_error     (p3_pre_error),
    .stat_frame    (p3_stat_frame),
    .stat_drop     (p3_stat_drop),
    .stat_oversize (p3_stat_oversize)
  );

  mms_regs u_regs3 (
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_logic_rst_n),
    .core_clk               (core_clk),
    .core_rst_n             (core_reset_n),
    .core_phase             (divider_phase),
    .axi_awvalid            (p3_axi_awvalid),
    .axi_awready            (p3_axi_awready),
    .axi_awaddr             (p3_axi_awaddr),
    .axi_wvalid             (p3_axi_wvalid),
    .axi_wready             (p3_axi_wready),
    .axi_wdata              (p3_axi_wdata),
    .axi_wstrb              (p3_axi_wstrb),
    .axi_bvalid             (p3_axi_bvalid),
    .axi_bready             (p3_axi_bready),
    .axi_bresp              (p3_axi_bresp),
    .axi_arvalid            (p3_axi_arvalid),
    .axi_arready            (p3_axi_arready),
    .axi_araddr             (p3_axi_araddr),
    .axi_rvalid             (p3_axi_rvalid),
    .axi_rready             (p3_axi_rready),
    .axi_rdata              (p3_axi_rdata),
    .axi_rresp              (p3_axi_rresp),
    .cfg_pre_enable         (p3_cfg_pre_enable),
    .cfg_verify_disable     (p3_cfg_verify_disable),
    .cfg_verify_time        (p3_cfg_verify_time),
    .verify_status          (p3_verify_status),
    .pre_active             (p3_pre_active),
    .stat_tx_exp_frame      (p3_stat_tx_exp_frame),
    .stat_tx_pre_frame      (p3_stat_tx_pre_frame),
    .stat_tx_fragment       (p3_stat_tx_fragment),
    .stat_tx_hold           (p3_stat_tx_hold),
    .stat_tx_abort          (p3_stat_tx_abort),
    .stat_tx_discard        (p3_stat_tx_discard),
    .stat_rx_exp_frame      (p3_stat_rx_exp_frame),
    .stat_rx_exp_error      (p3_stat_rx_exp_error),
    .stat_rx_exp_overflow   (p3_stat_rx_exp_overflow),
    .stat_rx_fragment       (p3_stat_rx_fragment),
    .stat_rx_smd_error      (p3_stat_rx_smd_error),
    .stat_rx_assembly_error (p3_stat_rx_assembly_error),
    .stat_rx_pre_fcs_error  (p3_stat_rx_pre_fcs_error),
    .stat_frame             (p3_stat_frame),
    .stat_drop              (p3_stat_drop),
    .stat_oversize          (p3_stat_oversize)
  );

  mms_stream_reg #(
    .WIDTH (STREAM_WIDTH)
  ) u_rx_exp_reg3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (p3_exp_valid),
    .in_ready    (p3_exp_ready),
    .in_payload  ({p3_exp_data, p3_exp_start, p3_exp_end, p3_exp_bytes, p3_exp_error}),
    .out_valid   (p3_rx_exp_valid),
    .out_ready   (p3_rx_exp_ready),
    .out_payload ({p3_rx_exp_data, p3_rx_exp_start, p3_rx_exp_end, p3_rx_exp_bytes, p3_rx_exp_error})
  );

  mms_stream_reg #(
    .WIDTH (STREAM_WIDTH)
  ) u_rx_pre_reg3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .in_valid    (p3_pre_valid),
    .in_ready    (p3_pre_ready),
    .in_payload  ({p3_pre_data, p3_pre_start, p3_pre_end, p3_pre_bytes, p3_pre_error}),
    .out_valid   (p3_rx_pre_valid),
    .out_ready   (p3_rx_pre_ready),
    .out_payload ({p3_rx_pre_data, p3_rx_pre_start, p3_rx_pre_end, p3_rx_pre_bytes, p3_rx_pre_error})
  );

endmodule
