// Running Ethernet CRC-32 over 16-byte words, with the end on any byte lane.
module mms_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_final,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  output logic [31:0]  state_fcs,
  output logic         result_valid,
  output logic [31:0]  result_fcs
);

  import mms_pkg::*;

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // MATRIX CONSTRUCTION
  // Row j of a matrix marks the input bits whose XOR gives output bit j.
  // The matrices are built at elaboration, so only XOR trees reach the netlist.

  function automatic logic [31:0] shift_forward(input logic [31:0] crc, input logic data_bit);
    logic feedback;
    feedback = crc[0] ^ data_bit;
    return (crc >> 1) ^ ({32{feedback}} & POLYNOMIAL);
  endfunction

  // Bit 31 after a forward shift equals the feedback bit, so the shift can be undone
  function automatic logic [31:0] shift_back(input logic [31:0] crc);
    logic feedback;
    feedback = crc[31];
    return ((crc ^ ({32{feedback}} & POLYNOMIAL)) << 1) | {31'd0, feedback};
  endfunction

  function automatic logic [31:0][127:0] data_matrix();
    logic [31:0][127:0] matrix;
    logic [31:0] column;
    matrix = '0;
    for (int i = 0; i < 128; i++) begin
      column = '0;
      for (int b = 0; b < 128; b++) begin
        column = shift_forward(column, b == i);
      end
      for (int j = 0; j < 32; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  // Positive byte counts advance the state over zero bytes, negative ones undo that
  function automatic logic [31:0][31:0] state_matrix(input int zero_bytes);
    logic [31:0][31:0] matrix;
    logic [31:0] column;
    matrix = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'd1 << i;
      for (int b = 0; b < 8 * zero_bytes; b++) begin
        column = shift_forward(column, 1'b0);
      end
      for (int b = 0; b < -8 * zero_bytes; b++) begin
        column = shift_back(column);
      end
      for (int j = 0; j < 32; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] apply_state(input logic [31:0][31:0] matrix, input logic [31:0] state);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = ^(matrix[j] & state);
    end
    return result;
  endfunction

  function automatic logic [31:0] apply_data(input logic [31:0][127:0] matrix, input logic [127:0] data);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = ^(matrix[j] & data);
    end
    return result;
  endfunction

  localparam logic [31:0][127:0] DATA_TERM    = data_matrix();
  localparam logic [31:0][31:0]  ADVANCE_WORD = state_matrix(16);
  localparam logic [31:0][31:0]  BACK_1       = state_matrix(-1);
  localparam logic [31:0][31:0]  BACK_2       = state_matrix(-2);
  localparam logic [31:0][31:0]  BACK_3       = state_matrix(-3);
  localparam logic [31:0][31:0]  BACK_4       = state_matrix(-4);
  localparam logic [31:0][31:0]  BACK_8       = state_matrix(-8);
  localparam logic [31:0][31:0]  BACK_12      = state_matrix(-12);
  localparam logic [31:0]        START_STATE  = apply_state(ADVANCE_WORD, '1);

  // STAGE 1: DATA TERM
  logic [127:0] masked_data;
  logic         term_valid_q;
  logic         term_start_q;
  logic         term_final_q;
  logic         term_empty_q;
  logic [3:0]   term_skip_q;
  logic [31:0]  term_q;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      masked_data[8*lane +: 8] = (5'(lane) < in_bytes) ? in_data[8*lane +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= in_valid;
    end
  end

  // Bytes missing from a short final word, 0 when the word is full or empty
  always_ff @(posedge clk) begin
    if (in_valid) begin
      term_start_q <= in_start;
      term_final_q <= in_final;
      term_empty_q <= (in_bytes == 5'd0);
      term_skip_q  <= 4'(5'd16 - in_bytes);
      term_q       <= apply_data(DATA_TERM, masked_data);
    end
  end

  // STAGE 2: STATE LOOP
  logic [31:0] state_q;
  logic [31:0] folded;
  logic        end_valid_q;
  logic [3:0]  end_skip_q;
  logic [31:0] end_crc_q;

  assign folded = (term_start_q ? START_STATE : apply_state(ADVANCE_WORD, state_q)) ^ term_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '1;
    end else if (term_valid_q && !term_final_q) begin
      state_q <= folded;
    end
  end

  assign state_fcs = ~state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid_q <= 1'b0;
    end else begin
      end_valid_q <= term_valid_q && term_final_q;
    end
  end

  // A final word of zero bytes ends on the state itself
  always_ff @(posedge clk) begin
    if (term_valid_q && term_final_q) begin
      end_skip_q <= term_skip_q;
      if (term_empty_q) begin
        end_crc_q <= term_start_q ? '1 : state_q;
      end else begin
        end_crc_q <= folded;
      end
    end
  end

  // STAGE 3: UNDO 0, 4, 8 OR 12 ZERO BYTES
  logic        back_valid_q;
  logic [1:0]  back_skip_q;
  logic [31:0] back_crc_q;
  logic [31:0] back_coarse;

  always_comb begin
    case (end_skip_q[3:2])
      2'd1:    back_coarse = apply_state(BACK_4, end_crc_q);
      2'd2:    back_coarse = apply_state(BACK_8, end_crc_q);
      2'd3:    back_coarse = apply_state(BACK_12, end_crc_q);
      default: back_coarse = end_crc_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid_q <= 1'b0;
    end else begin
      back_valid_q <= end_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid_q) begin
      back_skip_q <= end_skip_q[1:0];
      back_crc_q  <= back_coarse;
    end
  end

  // STAGE 4: UNDO 0 TO 3 ZERO BYTES AND COMPLEMENT
  logic [31:0] back_fine;

  always_comb begin
    case (back_skip_q)
      2'd1:    back_fine = apply_state(BACK_1, back_crc_q);
      2'd2:    back_fine = apply_state(BACK_2, back_crc_q);
      2'd3:    back_fine = apply_state(BACK_3, back_crc_q);
      default: back_fine = back_crc_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= back_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (back_valid_q) begin
      result_fcs <= ~back_fine;
    end
  end

endmodule
