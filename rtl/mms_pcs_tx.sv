// PCS transmit output register with idle fill and a frame-close safety net.
module mms_pcs_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [145:0] fifo_rd_data,
  input  logic         fifo_empty,
  output logic         fifo_rd_en,
  output logic [127:0] pcs_data,
  output logic [15:0]  pcs_ctrl,
  output logic         abort_event,   // one cycle for every frame that ends with /E/ on the line
  output logic [3:0]   cut_event,     // the safety net ended a packet of the preemptable frame of this index
  output logic         verify_event,  // a verify packet left whole
  output logic         respond_event  // a respond packet left whole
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

  // PACKET KIND
  // Decoded from the delimiter of each start word, for the reports to the core
  logic [63:0] header;
  logic [3:0]  header_frame;
  logic [3:0]  packet_frame_q;   // index of an SMD-S or SMD-C packet, one-hot
  logic        packet_verify_q;
  logic        packet_respond_q;
  logic        close_word;

  assign header = word_lane0_start ? word_data[63:0] : word_data[127:64];

  for (genvar index = 0; index < 4; index++) begin : g_header_frame
    assign header_frame[index] = header[55:48] == SMD_C[index]
                              || (header[55:48] == PREAMBLE && header[63:56] == SMD_S[index]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_frame_q <= '0;
      packet_verify_q <= 1'b0;
      packet_respond_q <= 1'b0;
    end else if (send_word && word_start) begin
      packet_frame_q <= header_frame;
      packet_verify_q <= header[55:48] == PREAMBLE && header[63:56] == SMD_V;
      packet_respond_q <= header[55:48] == PREAMBLE && header[63:56] == SMD_R;
    end
  end

  // The /T/ of the open packet goes out
  assign close_word = send_word && open_q && word_term;

  // LINE EVENTS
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
      cut_event <= '0;
      verify_event <= 1'b0;
      respond_event <= 1'b0;
    end else begin
      abort_event <= send_abort || error_word;
      cut_event <= send_abort ? packet_frame_q : '0;
      verify_event <= close_word && packet_verify_q;
      respond_event <= close_word && packet_respond_q;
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
