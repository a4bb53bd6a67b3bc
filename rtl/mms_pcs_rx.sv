// PCS receive edge register and word classification ahead of the receive FIFO.
module mms_pcs_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] pcs_data,
  input  logic [15:0]  pcs_ctrl,
  output logic         fifo_wr_en,
  output logic [147:0] fifo_wr_data,
  input  logic         fifo_full
);

  import mms_pkg::*;

  // EDGE REGISTER
  logic [127:0] data_q;
  logic [15:0]  ctrl_q;
  logic         live_q;                // low in reset and in the first cycle after it

  always_ff @(posedge clk) begin
    data_q <= pcs_data;
    ctrl_q <= pcs_ctrl;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= 1'b0;
    end else begin
      live_q <= 1'b1;
    end
  end

  // LANE CLASSIFICATION
  logic [15:0] idle_lane;
  logic [15:0] start_lane;
  logic [15:0] term_lane;
  logic [15:0] bad_lane;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      idle_lane[lane]  = ctrl_q[lane] && (data_q[8*lane +: 8] == PCS_IDLE);
      start_lane[lane] = ctrl_q[lane] && (data_q[8*lane +: 8] == PCS_START);
      term_lane[lane]  = ctrl_q[lane] && (data_q[8*lane +: 8] == PCS_TERMINATE);
    end
  end

  // A start is legal in lanes 0 and 8 only, every other control character but idle and terminate is an error
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (lane == 0 || lane == 8) begin
        bad_lane[lane] = ctrl_q[lane] && !idle_lane[lane] && !term_lane[lane] && !start_lane[lane];
      end else begin
        bad_lane[lane] = ctrl_q[lane] && !idle_lane[lane] && !term_lane[lane];
      end
    end
  end

  // FIFO WRITE
  logic word_error;
  logic word_term;

  assign word_error = |bad_lane;
  assign word_term  = |term_lane;

  assign fifo_wr_data = {word_error, word_term, start_lane[8], start_lane[0], ctrl_q, data_q};
  assign fifo_wr_en   = rst_n && live_q && !(&idle_lane) && !fifo_full;

endmodule
