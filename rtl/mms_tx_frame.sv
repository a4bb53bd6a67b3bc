// Transmit PCS word building from the merge's word, the packet header and the check sequence.
module mms_tx_frame (
  input  logic         clk,

  // WORD COMMAND FROM THE MERGE SELECT REGISTER
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  input  logic         cmd_consume,
  input  logic         cmd_shift,
  input  logic         cmd_tail,
  input  logic [5:0]   cmd_fill,
  input  logic         cmd_error,
  input  logic [3:0]   cmd_check,
  input  logic         cmd_head_lo,
  input  logic         cmd_head_hi,
  input  logic [15:0]  cmd_delimiter,
  input  logic         cmd_start,
  input  logic         cmd_term,
  input  logic         cmd_express,

  // CHECK SEQUENCES
  input  logic [31:0]  exp_fcs,
  input  logic [31:0]  pre_fcs,
  input  logic [31:0]  pre_mcrc,

  // TRANSMIT FIFO WRITE PORT
  output logic         fifo_wr_en,
  output logic [145:0] fifo_wr_data,
  output logic         fifo_wr_express_start
);

  import mms_pkg::*;

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // mCRC of the 60 zero bytes of a verify or respond packet
  function automatic logic [31:0] zero_data_mcrc();
    logic [31:0] crc;
    crc = '1;
    for (int bit_index = 0; bit_index < 8 * VERIFY_DATA_BYTES; bit_index++) begin
      crc = (crc >> 1) ^ ({32{crc[0]}} & POLYNOMIAL);
    end
    return ~crc ^ MCRC_MASK;
  endfunction

  localparam logic [31:0] VERIFY_MCRC = zero_data_mcrc();

  // CARRY
  // Upper half of the last data word, sent in lanes 0 to 7 of the next word of a shifted packet
  logic [63:0] carry_q;

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_consume) begin
      carry_q <= cmd_data[127:64];
    end
  end

  // CHECK SEQUENCE
  logic [31:0] check;

  assign check = ({32{cmd_check[0]}} & exp_fcs)
               | ({32{cmd_check[1]}} & pre_fcs)
               | ({32{cmd_check[2]}} & pre_mcrc)
               | ({32{cmd_check[3]}} & VERIFY_MCRC);

  // LANES
  // A tail word holds data below lane cmd_fill, then the check sequence and /T/, or /E/ and
  // /T/, then idles. cmd_fill is signed, so the end of a check sequence can fall in lane 0.
  logic [127:0] word_data;
  logic [15:0]  word_ctrl;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic       header;
      logic [6:0] offset;
      logic [7:0] data_byte;

      header = (cmd_head_lo && lane < 8) || (cmd_head_hi && lane >= 8);
      offset = 7'(lane) - {cmd_fill[5], cmd_fill};

      if (!cmd_shift) begin
        data_byte = cmd_data[8*lane +: 8];
      end else if (lane < 8) begin
        data_byte = carry_q[8*lane +: 8];
      end else begin
        data_byte = cmd_data[8*(lane-8) +: 8];
      end

      word_ctrl[lane] = 1'b1;
      word_data[8*lane +: 8] = PCS_IDLE;
      if (header) begin
        word_ctrl[lane] = (lane % 8) == 0;
        if ((lane % 8) == 0) begin
          word_data[8*lane +: 8] = PCS_START;
        end else if ((lane % 8) == 6) begin
          word_data[8*lane +: 8] = cmd_delimiter[7:0];
        end else if ((lane % 8) == 7) begin
          word_data[8*lane +: 8] = cmd_delimiter[15:8];
        end else begin
          word_data[8*lane +: 8] = PREAMBLE;
        end
      end else if (!cmd_tail || offset[6]) begin
        word_ctrl[lane] = 1'b0;
        word_data[8*lane +: 8] = data_byte;
      end else if (cmd_error) begin
        if (offset == 7'd0) begin
          word_data[8*lane +: 8] = PCS_ERROR;
        end else if (offset == 7'd1) begin
          word_data[8*lane +: 8] = PCS_TERMINATE;
        end
      end else if (offset < 7'd4) begin
        word_ctrl[lane] = 1'b0;
        word_data[8*lane +: 8] = check[8*offset[1:0] +: 8];
      end else if (offset == 7'd4) begin
        word_data[8*lane +: 8] = PCS_TERMINATE;
      end
    end
  end

  // FIFO WRITE PORT
  assign fifo_wr_en = cmd_valid;
  assign fifo_wr_data = {cmd_term, cmd_start, word_ctrl, word_data};
  assign fifo_wr_express_start = cmd_valid && cmd_express;

endmodule
