// PCS transmit output register with idle fill and a frame-close safety net.
module mms_pcs_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [145:0] fifo_rd_data,
  input  logic         fifo_empty,
  output logic         fifo_rd_en,
  output logic [127:0] pcs_data,
  output logic [15:0]  pcs_ctrl,
  output logic         abort_event    // one cycle for every frame that ends with /E/ on the line
);

  import mms_pkg::*;

  // FIXED WORDS
  localparam logic [127:0] IDLE_DATA  = {16{PCS_IDLE}};
  localparam logic [127:0] ABORT_DATA = {{14{PCS_IDLE}}, PCS_TERMINATE, PCS_ERROR};

  // FIFO WORD
  logic         word_term;
  logic         word_start;
  logic [15:0]  word_ctrl;
  logic [127:0] word_data;
  logic         word_lane0_start;

  assign word_term  = fifo_rd_data[145];
  assign word_start = fifo_rd_data[144];
  assign word_ctrl  = fifo_rd_data[143:128];
  assign word_data  = fifo_rd_data[127:0];

  assign word_lane0_start = word_ctrl[0] && (word_data[7:0] == PCS_START);

  // FRAME STATE
  // drop_q is set in reset too, so nothing but a start word can open the line after it.
  logic open_q;
  logic drop_q;
  logic send_word;
  logic send_abort;
  logic trim_word;

  assign fifo_rd_en = rst_n && !fifo_empty;
  assign send_word  = !fifo_empty && (!drop_q || word_start);
  assign send_abort = fifo_empty && open_q;

  // Lanes 0 to 7 of a lane-8 start word that ends a drop still hold the dropped frame, so they go out as idles
  assign trim_word = drop_q && !word_lane0_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      drop_q <= 1'b1;
    end else if (send_abort) begin
      open_q <= 1'b0;
      drop_q <= 1'b1;
    end else if (send_word) begin
      open_q <= word_start || (open_q && !word_term);
      drop_q <= 1'b0;
    end
  end

  // ABORT EVENTS
  // Every frame that leaves with /E/ counts here once, whether the merge wrote the /E/ or the
  // safety net did, because the line closes a frame only once.
  logic [15:0] error_lane;
  logic        error_word;

  for (genvar lane = 0; lane < 16; lane++) begin : g_error_lane
    assign error_lane[lane] = word_ctrl[lane] && (word_data[8*lane+7:8*lane] == PCS_ERROR);
  end

  assign error_word = send_word && !drop_q && (open_q || word_start) && (error_lane != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_event <= 1'b0;
    end else begin
      abort_event <= send_abort || error_word;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcs_data <= IDLE_DATA;
      pcs_ctrl <= '1;
    end else if (send_abort) begin
      pcs_data <= ABORT_DATA;
      pcs_ctrl <= '1;
    end else if (send_word && trim_word) begin
      pcs_data <= {word_data[127:64], IDLE_DATA[63:0]};
      pcs_ctrl <= {word_ctrl[15:8], 8'hFF};
    end else if (send_word) begin
      pcs_data <= word_data;
      pcs_ctrl <= word_ctrl;
    end else begin
      pcs_data <= IDLE_DATA;
      pcs_ctrl <= '1;
    end
  end

endmodule
