// Receive packet parser: delimiter checks, packet tracking and the data lanes of each word.
module mms_rx_parse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_reset,
  input  logic         test_mode,

  // RECEIVE FIFO READ SIDE
  input  logic [147:0] fifo_rd_data,
  input  logic         fifo_empty,
  output logic         fifo_rd_en,

  // WORDS TO THE ALIGNER
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [31:0]  word_next,          // lanes 0 to 3 of the following word
  output logic [15:0]  word_rotate,        // four copies of the lane rotation, one for each quarter of the crossbar
  output logic [4:0]   word_bytes,
  output logic         word_data_express,
  output logic         word_data_preempt,
  output logic         word_data_new,      // the data belongs to the packet that starts in this word
  output logic [3:0]   word_fill_old,
  output logic [3:0]   word_fill_data,
  output logic         word_end_express,
  output logic         word_end_preempt,
  output logic         word_end_verify,
  output logic         word_end_respond,
  output logic         word_end_bad,
  output logic         word_end_zero60,    // exactly 60 data bytes, all zero
  output logic [16:0]  word_check_at,      // first check byte, one-hot over this word and lanes 0 to 3 of the next
  output logic         word_start_express,
  output logic         word_start_first,
  output logic         word_start_cont,
  output logic         word_start_error,
  output logic [1:0]   word_start_index,
  output logic [1:0]   word_start_count
);

  import mms_pkg::*;

  function automatic logic [15:0] lanes_below(input logic [4:0] limit);
    logic [15:0] mask;
    for (int lane = 0; lane < 16; lane++) begin
      mask[lane] = 5'(lane) < limit;
    end
    return mask;
  endfunction

  // STAGE 1: FIFO HEAD REGISTER
  // A /T/ in lanes 0 to 4 is searched for here, because the next stage uses it as lookahead.
  logic [127:0] head_data;
  logic [15:0]  head_ctrl;
  logic [15:0]  head_term_lane;
  logic [15:0]  head_zero_lane;
  logic [4:0]   head_term;
  logic [4:0]   head_ctrl_other;
  logic         near_found;
  logic [2:0]   near_pos;
  logic         near_bad;
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic [15:0]  in_ctrl_q;
  logic [15:0]  in_term_q;             // lanes holding /T/
  logic [15:0]  in_zero_q;             // data lanes holding 0x00
  logic         in_start0_q;
  logic         in_start8_q;
  logic         in_near_found_q;       // /T/ in lanes 0 to 4
  logic [2:0]   in_near_pos_q;
  logic [4:1]   in_near_at_q;          // lane 0 is in_term_q[0]
  logic         in_near_bad_q;         // another control character ahead of that /T/

  assign fifo_rd_en = !fifo_empty;
  assign head_data  = fifo_rd_data[127:0];
  assign head_ctrl  = fifo_rd_data[143:128];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      head_term_lane[lane] = head_ctrl[lane] && (head_data[8*lane +: 8] == PCS_TERMINATE);
      head_zero_lane[lane] = !head_ctrl[lane] && (head_data[8*lane +: 8] == 8'd0);
    end
    head_term       = head_term_lane[4:0];
    head_ctrl_other = head_ctrl[4:0] & ~head_term;
  end

  always_comb begin
    near_found = |head_term;
    near_pos   = 3'd4;
    near_bad   = |head_ctrl_other[3:0];
    for (int lane = 4; lane >= 0; lane--) begin
      if (head_term[lane]) begin
        near_pos = 3'(lane);
        near_bad = |(head_ctrl_other & 5'((1 << lane) - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rx_reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= !fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q       <= head_data;
    in_ctrl_q       <= head_ctrl;
    in_term_q       <= head_term_lane;
    in_zero_q       <= head_zero_lane;
    in_start0_q     <= fifo_rd_data[144];
    in_start8_q     <= fifo_rd_data[145];
    in_near_found_q <= near_found;
    in_near_pos_q   <= near_pos;
    in_near_at_q    <= 4'((head_term & ~(head_term - 5'd1)) >> 1);
    in_near_bad_q   <= near_bad;
  end

  // STAGE 2: LANE DECODE
  // Everything that depends on the word alone is decoded here, for a packet open at the word's start.
  logic         dec_valid_q;
  logic [127:0] dec_data_q;
  logic         dec_start0_q;          // start in lane 0 and none in lane 8
  logic         dec_start8_q;
  logic         dec_term_q;
  logic [15:0]  dec_term_at_q;         // first /T/, one-hot
  logic [3:0]   dec_term_end_q;        // data end when that /T/ ends the packet
  logic         dec_term_short_q;      // /T/ in lanes 0 to 3
  logic         dec_old_term_q;        // an open packet ends at the /T/
  logic         dec_old_cut8_q;        // an open packet is cut by a start in lane 8
  logic         dec_old_runs_q;        // an open packet runs through the word
  logic         dec_bad_term_q;        // control character ahead of the /T/
  logic         dec_bad_low_q;
  logic         dec_bad_high_q;
  logic         dec_bad_any_q;
  logic         dec_zero_term_q;       // data ahead of the /T/ is all zero
  logic         dec_zero_low_q;        // lanes 0 to 11 are zero
  logic [3:0]   dec_zero_top_q;
  logic         dec_zero_high_q;
  logic         dec_zero_all_q;
  logic         dec_express_q;
  logic         dec_first_q;
  logic         dec_cont_q;
  logic         dec_verify_q;
  logic         dec_respond_q;
  logic [1:0]   dec_index_q;
  logic [1:0]   dec_count_q;
  logic         dec_advance;

  logic [15:0]  term_lane;
  logic [15:0]  term_at;
  logic [15:0]  term_seen;
  logic         term_found;
  logic [3:0]   term_pos;
  logic [3:0]   term_end;
  logic [15:0]  zero_lane;
  logic         start0_only;
  logic         term_before8;

  assign term_lane = in_term_q;
  assign zero_lane = in_zero_q;

  // Lanes at or after the first /T/, by a logarithmic prefix OR
  always_comb begin
    term_seen = term_lane;
    for (int step = 1; step < 16; step = step * 2) begin
      term_seen = term_seen | (term_seen << step);
    end
  end

  // Binary lane of the first /T/, and its lane less 4 straight from the one-hot
  always_comb begin
    term_pos = 4'd0;
    term_end = 4'd0;
    for (int lane = 0; lane < 16; lane++) begin
      term_pos = term_pos | ({4{term_at[lane]}} & 4'(lane));
    end
    for (int lane = 4; lane < 16; lane++) begin
      term_end = term_end | ({4{term_at[lane]}} & 4'(lane - 4));
    end
  end

  assign term_found   = term_seen[15];
  assign term_at      = term_lane & ~(term_seen << 1);
  assign start0_only  = in_start0_q && !in_start8_q;
  assign term_before8 = term_found && !term_pos[3];

  // Both header positions are decoded, and the start in lane 8 takes precedence
  typedef struct packed {
    logic       express;
    logic       first;
    logic       cont;
    logic       verify;
    logic       respond;
    logic [1:0] index;
    logic [1:0] count;
  } header_t;

  function automatic header_t decode_header(input logic [63:0] bytes, input logic [7:0] ctrl);
    header_t    result;
    logic       preamble_ok;
    logic       long_preamble;
    logic [3:0] smd_s_hit;
    logic [3:0] smd_c_hit;
    logic [3:0] count_hit;
    preamble_ok   = (ctrl[7:1] == 7'd0) && (bytes[47:8] == {5{PREAMBLE}});
    long_preamble = preamble_ok && (bytes[55:48] == PREAMBLE);
    for (int index = 0; index < 4; index++) begin
      smd_s_hit[index] = bytes[63:56] == SMD_S[index];
      smd_c_hit[index] = bytes[55:48] == SMD_C[index];
      count_hit[index] = bytes[63:56] == FRAG_COUNT[index];
    end
    result.express = long_preamble && (bytes[63:56] == SFD);
    result.first   = long_preamble && (|smd_s_hit);
    result.verify  = long_preamble && (bytes[63:56] == SMD_V);
    result.respond = long_preamble && (bytes[63:56] == SMD_R);
    result.cont    = preamble_ok && (|smd_c_hit) && (|count_hit);
    if (long_preamble) begin
      result.index = {smd_s_hit[3] || smd_s_hit[2], smd_s_hit[3] || smd_s_hit[1]};
    end else begin
      result.index = {smd_c_hit[3] || smd_c_hit[2], smd_c_hit[3] || smd_c_hit[1]};
    end
    result.count = {count_hit[3] || count_hit[2], count_hit[3] || count_hit[1]};
    return result;
  endfunction

  header_t header_low;
  header_t header_high;
  header_t header;

  assign header_low  = decode_header(in_data_q[63:0], in_ctrl_q[7:0]);
  assign header_high = decode_header(in_data_q[127:64], in_ctrl_q[15:8]);
  assign header      = in_start8_q ? header_high : header_low;

  always_ff @(posedge clk) begin
    if (!rst_n || rx_reset) begin
      dec_valid_q <= 1'b0;
    end else if (dec_advance) begin
      dec_valid_q <= in_valid_q;
    end
  end

  // The decode register holds its word through a clock gate while the word waits for the next one
  logic dec_clk;

  mms_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_advance),
    .test_enable (test_mode),
    .gclk        (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_data_q       <= in_data_q;
    dec_start0_q     <= start0_only;
    dec_start8_q     <= in_start8_q;
    dec_term_q       <= term_found;
    dec_term_at_q    <= term_at;
    dec_term_end_q   <= term_end;
    dec_term_short_q <= |term_at[3:0];
    dec_old_term_q   <= !start0_only && term_found && (!in_start8_q || term_before8);
    dec_old_cut8_q   <= !start0_only && in_start8_q && !term_before8;
    dec_old_runs_q   <= !start0_only && !in_start8_q && !term_found;
    dec_bad_term_q   <= |(in_ctrl_q & ~term_seen);
    dec_bad_low_q    <= |in_ctrl_q[7:0];
    dec_bad_high_q   <= |in_ctrl_q[15:8];
    dec_bad_any_q    <= |in_ctrl_q;
    dec_zero_term_q  <= &(zero_lane[11:0] | term_seen[15:4]);
    dec_zero_low_q   <= &zero_lane[11:0];
    dec_zero_top_q   <= zero_lane[15:12];
    dec_zero_high_q  <= &zero_lane[15:8];
    dec_zero_all_q   <= &zero_lane;
    dec_express_q    <= header.express;
    dec_first_q      <= header.first;
    dec_verify_q     <= header.verify;
    dec_respond_q    <= header.respond;
    dec_cont_q       <= header.cont;
    dec_index_q      <= header.index;
    dec_count_q      <= header.count;
  end

  // STAGE 3: PACKET TRACKING
  // A word whose packet runs on is held until the next word is in stage 1, because a /T/ in lanes 0 to 4
  // there moves the check sequence and the packet end into this word, or marks a packet that starts in
  // this word as too short. The FIFO is still read every cycle.
  logic        open_q;
  logic        tail_q;                 // data and check done, the /T/ comes in the next word
  logic        kind_express_q;
  logic        kind_preempt_q;
  logic        kind_verify_q;
  logic        kind_respond_q;
  logic        bad_q;
  logic        zero_q;
  logic [6:0]  words_q;                // full data words so far, saturating
  logic [3:0]  fill_q;                 // bytes of the preemptable frame past its last full word
  logic [3:0]  rotate_q;
  logic        shift_q;                // packet started in lane 0, so 8 data bytes came with its start

  logic        start0;
  logic        start8;
  logic        old_live;
  logic        old_term;
  logic        old_cut;
  logic        old_cut8;
  logic        old_runs;
  logic        near_end;
  logic        need_next;
  logic        hold;
  logic        take;
  logic        new_start;
  logic        tiny;
  logic        new_express;
  logic        new_preempt;
  logic        new_vr;
  logic [4:0]  data_end;
  logic [4:0]  near_data_end;          // data end in the word before, 12 plus the /T/ lane
  logic [16:0] check_at;
  logic        content_bad;
  logic        data_zero;
  logic        near_zero;
  logic [3:0]  near_mask;              // lanes 12 to 15 that hold data when the /T/ is in the next word
  logic        short_check;
  logic        end_here;
  logic [4:0]  sixty_rest;             // data bytes in the last word that make 60 after three full words
  logic [4:0]  limit_rest;             // data bytes that make 2,000 after 124 full words
  logic        few_words;
  logic        three_words;
  logic        runt;
  logic        exact60;
  logic        at_limit;
  logic        truncate;
  logic [4:0]  old_bytes;
  logic        end_bad;
  logic [3:0]  fill_term;
  logic [3:0]  fill_near;
  logic [3:0]  fill_after;
  logic [3:0]  base;
  logic [3:0]  base_moved;

  assign start0 = dec_start0_q;
  assign start8 = dec_start8_q;

  // Packet open at the start of the word
  assign old_live    = open_q && !tail_q;
  assign old_term    = old_live && dec_old_term_q;
  assign old_cut8    = old_live && dec_old_cut8_q;
  assign old_cut     = (old_live && start0) || old_cut8;
  assign old_runs    = old_live && dec_old_runs_q;
  assign near_end    = old_runs && in_near_found_q;
  assign short_check = old_term && dec_term_short_q;
  assign end_here    = old_term || old_cut || near_end;

  // Packet starting in the word
  assign new_start   = start0 || start8;
  assign tiny        = (start0 && dec_term_q) || (new_start && in_near_found_q);
  assign new_express = dec_express_q && !tiny;
  assign new_preempt = (dec_first_q || dec_cont_q) && !tiny;
  assign new_vr      = (dec_verify_q || dec_respond_q) && !tiny;

  assign need_next   = dec_valid_q && (old_runs || (start0 && !dec_term_q) || start8);
  assign hold        = need_next && !in_valid_q;
  assign take        = dec_valid_q && !hold && !rx_reset;
  assign dec_advance = !(dec_valid_q && hold);

  // Data lanes of the open packet
  assign near_data_end = 5'd12 + {2'd0, in_near_pos_q};

  always_comb begin
    if (old_term && !short_check) begin
      data_end = {1'b0, dec_term_end_q};
      check_at = 17'(dec_term_at_q >> 4);
    end else if (near_end) begin
      data_end = near_data_end;
      check_at = 17'({in_near_at_q, in_term_q[0]}) << 12;
    end else if (old_runs) begin
      data_end = 5'd16;
      check_at = 17'd0;
    end else begin
      data_end = 5'd0;
      check_at = 17'd0;
    end
  end

  assign near_mask = 4'((5'd1 << in_near_pos_q) - 5'd1);
  assign near_zero = dec_zero_low_q && (&(dec_zero_top_q | ~near_mask));

  always_comb begin
    if (old_term) begin
      content_bad = dec_bad_term_q;
      data_zero   = dec_zero_term_q;
    end else if (old_cut8) begin
      content_bad = dec_bad_low_q;
      data_zero   = 1'b1;
    end else if (near_end) begin
      content_bad = dec_bad_any_q || in_near_bad_q;
      data_zero   = near_zero;
    end else if (old_runs) begin
      content_bad = dec_bad_any_q;
      data_zero   = dec_zero_all_q;
    end else begin
      content_bad = 1'b0;
      data_zero   = 1'b1;
    end
  end

  // Every word of a packet but its last carries 16 data bytes, so the sizes follow from the full words
  assign sixty_rest  = shift_q ? 5'd4 : 5'd12;
  assign limit_rest  = shift_q ? 5'd8 : 5'd16;
  assign few_words   = words_q < 7'd3;
  assign three_words = words_q == 7'd3;
  assign runt        = few_words || (three_words && (data_end < sixty_rest));
  assign exact60     = three_words && (data_end == sixty_rest);

  // An express frame is cut at 2,000 bytes when more data follows or its end is not yet known
  assign at_limit  = words_q == 7'(MAX_FRAME_BYTES / 16 - 1);
  assign truncate  = kind_express_q && old_live && !old_cut && at_limit
                     && (end_here ? (data_end > limit_rest) : (data_end >= limit_rest));
  assign old_bytes = truncate ? limit_rest : data_end;
  assign end_bad   = bad_q || content_bad || old_cut || short_check || runt || truncate;

  // Preemptable packing, with the fill after each possible data end added ahead of the selection
  assign fill_term = fill_q + dec_term_end_q;
  assign fill_near = fill_q + near_data_end[3:0];

  always_comb begin
    if (!kind_preempt_q || !old_live) begin
      fill_after = fill_q;
    end else if (old_term && !short_check) begin
      fill_after = fill_term;
    end else if (near_end) begin
      fill_after = fill_near;
    end else begin
      fill_after = fill_q;
    end
  end

  // A start in lane 0 moves the packet's lanes by 8
  assign base       = dec_first_q ? 4'd0 : fill_after;
  assign base_moved = {base[3] ^ start0, base[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || rx_reset) begin
      open_q <= 1'b0;
      tail_q <= 1'b0;
      kind_express_q <= 1'b0;
      kind_preempt_q <= 1'b0;
      kind_verify_q  <= 1'b0;
      kind_respond_q <= 1'b0;
      fill_q   <= 4'd0;
      rotate_q <= 4'd0;
    end else if (take) begin
      if (new_start) begin
        open_q <= !(start0 && dec_term_q);
        tail_q <= 1'b0;
        kind_express_q <= new_express;
        kind_preempt_q <= new_preempt;
        kind_verify_q  <= dec_verify_q && !tiny;
        kind_respond_q <= dec_respond_q && !tiny;
      end else if (open_q) begin
        open_q <= old_runs;
        tail_q <= near_end;
        if (kind_express_q && old_runs && !near_end && at_limit) begin
          kind_express_q <= 1'b0;
        end
      end
      if (new_start && new_preempt) begin
        fill_q   <= base_moved;
        rotate_q <= base_moved;
      end else begin
        fill_q <= fill_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (new_start) begin
        shift_q <= start0;
        bad_q   <= start0 && dec_bad_high_q;
        zero_q  <= !start0 || dec_zero_high_q;
        words_q <= 7'd0;
      end else if (old_live) begin
        bad_q  <= bad_q || content_bad;
        zero_q <= zero_q && data_zero;
        if (old_runs && !near_end && (words_q != 7'd127)) begin
          words_q <= words_q + 7'd1;
        end
      end
    end
  end

  // WORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || rx_reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take;
    end
  end

  // Loaded every cycle; word_valid qualifies the contents
  always_ff @(posedge clk) begin
    word_data     <= dec_data_q;
    word_next     <= in_data_q[31:0];
    word_check_at <= check_at;
    word_data_new <= start0;

    if (start0) begin
      word_bytes        <= 5'd8;
      word_data_express <= new_express;
      word_data_preempt <= new_preempt;
      word_rotate       <= {4{new_express ? 4'd8 : base_moved}};
      word_fill_data    <= new_express ? 4'd0 : base;
    end else begin
      word_bytes        <= old_live && !old_cut ? old_bytes : 5'd0;
      word_data_express <= old_live && kind_express_q;
      word_data_preempt <= old_live && kind_preempt_q;
      word_rotate       <= {4{kind_express_q ? {shift_q, 3'd0} : rotate_q}};
      word_fill_data    <= kind_express_q ? {shift_q, 3'd0} : fill_q;
    end
    word_fill_old <= kind_express_q ? {shift_q, 3'd0} : fill_q;

    word_end_express <= (end_here || truncate) && kind_express_q;
    word_end_preempt <= end_here && kind_preempt_q;
    word_end_verify  <= end_here && kind_verify_q;
    word_end_respond <= end_here && kind_respond_q;
    word_end_bad     <= end_bad;
    word_end_zero60  <= zero_q && data_zero && exact60 && !end_bad;

    word_start_express <= new_start && new_express;
    word_start_first   <= new_start && dec_first_q && !tiny;
    word_start_cont    <= new_start && dec_cont_q && !tiny;
    word_start_error   <= new_start && !(new_express || new_preempt || new_vr);
    word_start_index   <= dec_index_q;
    word_start_count   <= dec_count_q;
  end

endmodule
