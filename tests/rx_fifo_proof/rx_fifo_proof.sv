// Receive FIFO of the partition with its pair resets, for the proof against the read-pointer mutant.
module rx_fifo_proof #(
  parameter int DEPTH = 6
) (
  input logic rx_clk,
  input logic core_clk,
  input logic rx_rst_n,
  input logic core_rst_n,
  input logic wr_en,
  input logic wr_data,

  // WRITE SIDE PROBES
  output logic                         wr_full,
  output logic                         wr_rst_n,
  output logic [$clog2(2 * DEPTH)-1:0] rd_gray_sync,
  output logic [$clog2(2 * DEPTH)-1:0] wr_full_gray_q,
  output logic [$clog2(2 * DEPTH)-1:0] wr_gray_q
);

  // RESET SYNCHRONIZERS AND PAIRS
  // The same instances and pairs as in mms_port, in scan-off operation
  logic core_rst_sync_n;
  logic rx_rst_sync_n;
  logic rx_rst_core_n;
  logic core_rst_rx_n;
  logic rx_pair_rx_n;
  logic rx_pair_core_n;

  mms_reset_sync u_core_rst (.clk(core_clk), .arst_n(core_rst_n), .test_mode(1'b0), .rst_n(core_rst_sync_n));
  mms_reset_sync u_rx_rst (.clk(rx_clk), .arst_n(rx_rst_n), .test_mode(1'b0), .rst_n(rx_rst_sync_n));
  mms_reset_sync u_rx_rst_core (.clk(core_clk), .arst_n(rx_rst_n), .test_mode(1'b0), .rst_n(rx_rst_core_n));
  mms_reset_sync u_core_rst_rx (.clk(rx_clk), .arst_n(core_rst_n), .test_mode(1'b0), .rst_n(core_rst_rx_n));

  assign rx_pair_rx_n = rx_rst_sync_n & core_rst_rx_n;
  assign rx_pair_core_n = core_rst_sync_n & rx_rst_core_n;

  // FIFO
  // The read side takes a word in every core cycle in which the FIFO is not empty, as mms_rx_parse
  // does. The write enable is free, which covers every pattern of mms_pcs_rx.
  logic rd_empty;
  logic rd_data;

  mms_cdc_fifo #(.DEPTH(DEPTH), .WIDTH(1)) u_rx_fifo (
    .test_mode (1'b0),
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_pair_rx_n),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_full   (wr_full),
    .wr_used   (),
    .rd_clk    (core_clk),
    .rd_rst_n  (rx_pair_core_n),
    .rd_en     (!rd_empty),
    .rd_data   (rd_data),
    .rd_empty  (rd_empty)
  );

  assign wr_rst_n = rx_pair_rx_n;
  assign rd_gray_sync = u_rx_fifo.rd_gray_sync;
  assign wr_full_gray_q = u_rx_fifo.wr_full_gray_q;
  assign wr_gray_q = u_rx_fifo.wr_gray_q;

endmodule
