// Receive realignment: byte-lane crossbar, fragment packing, check sequences and frame verdicts.
module mms_rx_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_reset,
  input  logic         test_mode,

  // WORDS FROM THE PARSER
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [31:0]  word_next,
  input  logic [15:0]  word_rotate,
  input  logic [4:0]   word_bytes,
  input  logic         word_data_express,
  input  logic         word_data_preempt,
  input  logic         word_data_new,
  input  logic [3:0]   word_fill_old,
  input  logic [3:0]   word_fill_data,
  input  logic         word_end_express,
  input  logic         word_end_preempt,
  input  logic         word_end_verify,
  input  logic         word_end_respond,
  input  logic         word_end_bad,
  input  logic         word_end_zero60,
  input  logic [16:0]  word_check_at,
  input  logic         word_start_express,
  input  logic         word_start_first,
  input  logic         word_start_cont,
  input  logic         word_start_error,
  input  logic [1:0]   word_start_index,
  input  logic [1:0]   word_start_count,

  // EXPRESS STREAM
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [127:0] exp_data,
  output logic         exp_start,
  output logic         exp_end,
  output logic [4:0]   exp_bytes,
  output logic         exp_error,

  // PREEMPTABLE WORDS TO REASSEMBLY
  output logic         frag_valid,
  output logic [127:0] frag_data,
  output logic         frag_start,
  output logic         frag_end,
  output logic [4:0]   frag_bytes,
  output logic         frag_done,
  output logic         frag_error,

  // VERIFICATION
  output logic         verify_seen,
  output logic         respond_seen,

  // COUNTER EVENTS
  output logic         stat_rx_exp_frame,
  output logic         stat_rx_exp_error,
  output logic         stat_rx_exp_overflow,
  output logic         stat_rx_fragment,
  output logic         stat_rx_smd_error,
  output logic         stat_rx_assembly_error,
  output logic         stat_rx_pre_fcs_error
);

  import mms_pkg::*;

  function automatic logic [31:0] zero_bytes_fcs(input int count);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < 8 * count; i++) begin
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] lanes_below(input logic [4:0] limit);
    logic [15:0] mask;
    for (int lane = 0; lane < 16; lane++) begin
      mask[lane] = 5'(lane) < limit;
    end
    return mask;
  endfunction

  // Lane i moves to lane i + amount, modulo 16
  function automatic logic [127:0] rotate_lanes(input logic [127:0] data, input logic [3:0] amount);
    logic [127:0] result;
    result = data;
    for (int step = 0; step < 4; step++) begin
      if (amount[step]) begin
        result = (result << (8 << step)) | (result >> (128 - (8 << step)));
      end
    end
    return result;
  endfunction

  // Each quarter of the output lanes takes its own copy of the rotation, for the select fan-out
  function automatic logic [127:0] rotate_quarters(input logic [127:0] data, input logic [15:0] amount);
    logic [127:0] result;
    logic [127:0] rotated;
    for (int quarter = 0; quarter < 4; quarter++) begin
      rotated = rotate_lanes(data, amount[4*quarter +: 4]);
      result[32*quarter +: 32] = rotated[32*quarter +: 32];
    end
    return result;
  endfunction

  localparam logic [31:0] VERIFY_MCRC = zero_bytes_fcs(VERIFY_DATA_BYTES) ^ MCRC_MASK;

  // Preemptable stream entries
  localparam logic [1:0] KIND_MARK   = 2'd0;   // delimiter event only
  localparam logic [1:0] KIND_WORD   = 2'd1;   // full word of the frame
  localparam logic [1:0] KIND_CHECK  = 2'd2;   // fragment end, checked
  localparam logic [1:0] KIND_FOLD   = 2'd3;   // fragment's last full word, folded after its check

  localparam logic [2:0] MARK_NONE   = 3'd0;
  localparam logic [2:0] MARK_FIRST  = 3'd1;
  localparam logic [2:0] MARK_CONT   = 3'd2;
  localparam logic [2:0] MARK_ERROR  = 3'd3;
  localparam logic [2:0] MARK_RESET  = 3'd4;

  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic         bad;        // checked end that fails without a check
    logic         crc_start;
    logic [4:0]   bytes;
    logic [127:0] data;
    logic [31:0]  check;
    logic [2:0]   mark;       // delimiter of the next packet, after this entry
    logic [1:0]   index;
    logic [1:0]   count;
    logic         lost;       // entries were dropped after this one
  } pre_entry_t;

  // The same entry past the CRC input, without the check bytes and the start flag
  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic         bad;
    logic [4:0]   bytes;
    logic [127:0] data;
    logic [2:0]   mark;
    logic [1:0]   index;
    logic [1:0]   count;
    logic         lost;
  } pre_late_t;

  logic reset_rise;
  logic reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= rx_reset;
    end
  end

  assign reset_rise = rx_reset && !reset_q;

  // STAGE 4: CROSSBAR AND CHECK SEQUENCE
  logic         a_valid;
  logic [127:0] a_lanes;
  logic [31:0]  a_check;
  logic [4:0]   a_bytes;
  logic         a_data_express;
  logic         a_data_preempt;
  logic         a_data_new;
  logic [3:0]   a_fill_old;
  logic [3:0]   a_fill_data;
  logic         a_end_express;
  logic         a_end_preempt;
  logic         a_end_verify;
  logic         a_end_respond;
  logic         a_end_bad;
  logic         a_end_zero60;
  logic         a_start_express;
  logic         a_start_first;
  logic         a_start_cont;
  logic         a_start_error;
  logic [1:0]   a_start_index;
  logic [1:0]   a_start_count;
  logic [159:0] check_window;
  logic [31:0]  check_bytes;

  assign check_window = {word_next, word_data};

  always_comb begin
    check_bytes = 32'd0;
    for (int lane = 0; lane < 17; lane++) begin
      check_bytes = check_bytes | ({32{word_check_at[lane]}} & check_window[8*lane +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rx_reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= word_valid;
    end
  end

  // Loaded every cycle; a_valid qualifies the contents
  always_ff @(posedge clk) begin
    a_lanes         <= rotate_quarters(word_data, word_rotate);
    a_check         <= check_bytes;
    a_bytes         <= word_bytes;
    a_data_express  <= word_data_express;
    a_data_preempt  <= word_data_preempt;
    a_data_new      <= word_data_new;
    a_fill_old      <= word_fill_old;
    a_fill_data     <= word_fill_data;
    a_end_express   <= word_end_express;
    a_end_preempt   <= word_end_preempt;
    a_end_verify    <= word_end_verify;
    a_end_respond   <= word_end_respond;
    a_end_bad       <= word_end_bad;
    a_end_zero60    <= word_end_zero60;
    a_start_express <= word_start_express;
    a_start_first   <= word_start_first;
    a_start_cont    <= word_start_cont;
    a_start_error   <= word_start_error;
    a_start_index   <= word_start_index;
    a_start_count   <= word_start_count;
  end

  // STAGE 5: VERIFY AND RESPOND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verify_seen  <= 1'b0;
      respond_seen <= 1'b0;
    end else begin
      verify_seen  <= a_valid && a_end_verify && a_end_zero60 && (a_check == VERIFY_MCRC);
      respond_seen <= a_valid && a_end_respond && a_end_zero60 && (a_check == VERIFY_MCRC);
    end
  end

  // STAGE 5: PREEMPTABLE PACKING
  // Each word gives at most two entries. A fragment end that also completes a word gives the word and
  // the check, or the check of the full word and its fold when nothing is left over.
  logic [127:0] pre_acc_q;
  logic         pre_crc_first_q;
  logic         pre_data;
  logic         pre_end;
  logic [4:0]   pre_sum;
  logic         pre_cross;
  logic [3:0]   pre_fill;
  logic [127:0] pre_mix;
  logic [15:0]  pre_keep;
  logic [2:0]   pre_mark;
  logic         pre_old_crc;
  logic         pre_new_fold;
  pre_entry_t   pre_new [2];

  assign pre_data  = a_valid && a_data_preempt && (a_bytes != 5'd0);
  assign pre_end   = a_valid && a_end_preempt;
  assign pre_sum   = {1'b0, a_fill_data} + (pre_data ? a_bytes : 5'd0);
  assign pre_cross = pre_data && pre_sum[4];
  assign pre_fill  = pre_sum[3:0];
  assign pre_keep  = lanes_below({1'b0, a_fill_data});

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      pre_mix[8*lane +: 8] = pre_keep[lane] ? pre_acc_q[8*lane +: 8] : a_lanes[8*lane +: 8];
    end
  end

  always_comb begin
    if (!a_valid) begin
      pre_mark = MARK_NONE;
    end else if (a_start_first) begin
      pre_mark = MARK_FIRST;
    end else if (a_start_cont) begin
      pre_mark = MARK_CONT;
    end else if (a_start_error) begin
      pre_mark = MARK_ERROR;
    end else begin
      pre_mark = MARK_NONE;
    end
  end

  always_comb begin
    pre_new[0] = '0;
    pre_new[1] = '0;
    pre_new[0].bytes = 5'd16;
    pre_new[1].bytes = 5'd16;
    pre_new[0].check = a_check;
    pre_new[1].check = a_check;
    pre_new[0].index = a_start_index;
    pre_new[1].index = a_start_index;
    pre_new[0].count = a_start_count;
    pre_new[1].count = a_start_count;
    pre_old_crc  = 1'b0;
    pre_new_fold = 1'b0;

    if (reset_rise) begin
      pre_new[0].valid = 1'b1;
      pre_new[0].kind  = KIND_MARK;
      pre_new[0].mark  = MARK_RESET;
    end else if (pre_end && a_data_new) begin
      // Cut by a start in lane 0: no check, then the new packet's words
      pre_new[0].valid = 1'b1;
      pre_new[0].kind  = KIND_CHECK;
      pre_new[0].bad   = 1'b1;
      pre_new[0].mark  = pre_mark;
      pre_new_fold     = pre_cross;
      pre_new[1].valid = pre_cross;
      pre_new[1].kind  = KIND_WORD;
      pre_new[1].data  = pre_mix;
      pre_new[1].crc_start = pre_mark == MARK_FIRST;
    end else if (pre_end && pre_cross && (pre_fill != 4'd0)) begin
      pre_old_crc      = 1'b1;
      pre_new[0].valid = 1'b1;
      pre_new[0].kind  = KIND_WORD;
      pre_new[0].data  = pre_mix;
      pre_new[0].crc_start = pre_crc_first_q;
      pre_new[1].valid = 1'b1;
      pre_new[1].kind  = KIND_CHECK;
      pre_new[1].bad   = a_end_bad;
      pre_new[1].bytes = {1'b0, pre_fill};
      pre_new[1].data  = a_lanes;
      pre_new[1].mark  = pre_mark;
    end else if (pre_end && pre_cross) begin
      pre_old_crc      = 1'b1;
      pre_new[0].valid = 1'b1;
      pre_new[0].kind  = KIND_CHECK;
      pre_new[0].bad   = a_end_bad;
      pre_new[0].data  = pre_mix;
      pre_new[0].crc_start = pre_crc_first_q;
      pre_new[0].mark  = pre_mark;
      pre_new[1].valid = 1'b1;
      pre_new[1].kind  = KIND_FOLD;
      pre_new[1].data  = pre_mix;
      pre_new[1].crc_start = pre_crc_first_q;
    end else if (pre_end) begin
      pre_old_crc      = !a_end_bad;
      pre_new[0].valid = 1'b1;
      pre_new[0].kind  = KIND_CHECK;
      pre_new[0].bad   = a_end_bad;
      pre_new[0].bytes = {1'b0, pre_fill};
      pre_new[0].data  = pre_mix;
      pre_new[0].crc_start = pre_crc_first_q;
      pre_new[0].mark  = pre_mark;
    end else if (pre_mark != MARK_NONE) begin
      pre_new[0].valid = 1'b1;
      pre_new[0].kind  = KIND_MARK;
      pre_new[0].mark  = pre_mark;
      pre_new_fold     = pre_cross;
      pre_new[1].valid = pre_cross;
      pre_new[1].kind  = KIND_WORD;
      pre_new[1].data  = pre_mix;
      pre_new[1].crc_start = pre_mark == MARK_FIRST;
    end else if (pre_cross) begin
      pre_old_crc      = 1'b1;
      pre_new[0].valid = 1'b1;
      pre_new[0].kind  = KIND_WORD;
      pre_new[0].data  = pre_mix;
      pre_new[0].crc_start = pre_crc_first_q;
    end
  end

  logic pre_acc_clk;

  mms_clock_gate u_pre_acc_gate (
    .clk         (clk),
    .enable      (pre_data),
    .test_enable (test_mode),
    .gclk        (pre_acc_clk)
  );

  always_ff @(posedge pre_acc_clk) begin
    pre_acc_q <= pre_cross ? a_lanes : pre_mix;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reset_rise) begin
      pre_crc_first_q <= 1'b0;
    end else if (pre_mark == MARK_FIRST) begin
      pre_crc_first_q <= !pre_new_fold;
    end else if (pre_old_crc) begin
      pre_crc_first_q <= 1'b0;
    end
  end

  // PREEMPTABLE QUEUE
  // The CRC takes one entry a cycle. Two queue entries cover a fragment end that gives two entries
  // while the line delivers words back to back. More is only seen with fragments far below the
  // minimum size; the excess is dropped and the frame abandoned.
  pre_entry_t pre_queue_q [2];
  logic [1:0] pre_queue_used_q;
  pre_entry_t pre_head_q;
  pre_entry_t pre_order [4];
  logic [2:0] pre_order_used;

  always_comb begin
    pre_order[0] = pre_queue_q[0];
    pre_order[1] = pre_queue_q[1];
    pre_order[2] = pre_new[0];
    pre_order[3] = pre_new[1];
    pre_order_used = {1'b0, pre_queue_used_q} + 3'(pre_new[0].valid) + 3'(pre_new[1].valid);
    case (pre_queue_used_q)
      2'd0: begin
        pre_order[0] = pre_new[0];
        pre_order[1] = pre_new[1];
        pre_order[2] = '0;
        pre_order[3] = '0;
      end
      2'd1: begin
        pre_order[1] = pre_new[0];
        pre_order[2] = pre_new[1];
        pre_order[3] = '0;
      end
      default: begin
      end
    endcase
    if (pre_order_used > 3'd3) begin
      pre_order[2].lost = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_queue_used_q <= 2'd0;
      pre_head_q.valid <= 1'b0;
      pre_queue_q[0].valid <= 1'b0;
      pre_queue_q[1].valid <= 1'b0;
    end else begin
      pre_head_q  <= pre_order[0];
      pre_queue_q[0] <= pre_order[1];
      pre_queue_q[1] <= pre_order[2];
      pre_queue_used_q <= (pre_order_used > 3'd1) ? 2'(pre_order_used - 3'd1) : 2'd0;
      if (pre_order_used > 3'd3) begin
        pre_queue_used_q <= 2'd2;
      end
    end
  end

  // PREEMPTABLE CHECK
  logic        pre_crc_valid;
  logic [31:0] pre_state_fcs;
  logic        pre_result_valid;
  logic [31:0] pre_result_fcs;
  logic [31:0] pre_check_q;
  logic        pre_match_fcs_q;
  logic        pre_match_mcrc_q;

  assign pre_crc_valid = pre_head_q.valid && (pre_head_q.kind != KIND_MARK)
                         && !(pre_head_q.kind == KIND_CHECK && pre_head_q.bad);

  mms_crc32 u_crc_pre (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (pre_crc_valid),
    .in_start     (pre_head_q.crc_start),
    .in_final     (pre_head_q.kind == KIND_CHECK),
    .in_data      (pre_head_q.data),
    .in_bytes     (pre_head_q.bytes),
    .state_fcs    (pre_state_fcs),
    .result_valid (pre_result_valid),
    .result_fcs   (pre_result_fcs)
  );

  // Checked ends are at least four entries apart, since fragments under 60 bytes fail without a check
  always_ff @(posedge clk) begin
    if (pre_crc_valid && (pre_head_q.kind == KIND_CHECK)) begin
      pre_check_q <= pre_head_q.check;
    end
  end

  always_ff @(posedge clk) begin
    pre_match_fcs_q  <= pre_result_fcs == pre_check_q;
    pre_match_mcrc_q <= (pre_result_fcs ^ MCRC_MASK) == pre_check_q;
  end

  // Entries wait beside the CRC so that a fragment's verdict meets its last word
  localparam int DELAY = CRC_RESULT_LATENCY + 1;

  pre_late_t  pre_delay_q [DELAY];
  pre_late_t  t_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        pre_delay_q[stage].valid <= 1'b0;
      end
    end else begin
      pre_delay_q[0].valid <= pre_head_q.valid;
      pre_delay_q[0].kind  <= pre_head_q.kind;
      pre_delay_q[0].bad   <= pre_head_q.bad;
      pre_delay_q[0].bytes <= pre_head_q.bytes;
      pre_delay_q[0].data  <= pre_head_q.data;
      pre_delay_q[0].mark  <= pre_head_q.mark;
      pre_delay_q[0].index <= pre_head_q.index;
      pre_delay_q[0].count <= pre_head_q.count;
      pre_delay_q[0].lost  <= pre_head_q.lost;
      for (int stage = 1; stage < DELAY; stage++) begin
        pre_delay_q[stage] <= pre_delay_q[stage-1];
      end
    end
  end

  assign t_entry = pre_delay_q[DELAY-1];

  // FRAME ASSEMBLY
  logic        frame_open_q;
  logic [1:0]  frame_index_q;
  logic [1:0]  frame_count_q;
  logic        frame_started_q;
  logic        squash_q;
  logic        resync_q;

  logic        live;
  logic        out_word;
  logic        out_end;
  logic        done;
  logic        done_bad;
  logic        abandon;
  logic        open_mid;
  logic        open_next;
  logic        squash_next;
  logic        resync_next;
  logic        frame_new;
  logic        check_bad;
  logic        event_fcs;
  logic        event_fragment;
  logic        event_smd;
  logic        event_assembly;

  assign live       = t_entry.valid && frame_open_q && !squash_q;
  assign check_bad  = t_entry.bad || !(pre_match_fcs_q || pre_match_mcrc_q);

  always_comb begin
    out_word    = 1'b0;
    out_end     = 1'b0;
    done        = 1'b0;
    done_bad    = 1'b0;
    abandon     = 1'b0;
    open_mid    = frame_open_q;
    squash_next = squash_q;
    resync_next = resync_q;
    frame_new   = 1'b0;
    event_fcs      = 1'b0;
    event_fragment = 1'b0;
    event_smd      = 1'b0;
    event_assembly = 1'b0;

    // The entry's own word or check
    if (t_entry.valid && squash_q && (t_entry.kind == KIND_CHECK)) begin
      squash_next = resync_q;
    end
    if (live) begin
      case (t_entry.kind)
        // A frame past 2,000 bytes goes on whole: the reassembly buffer truncates and counts it
        KIND_WORD: begin
          out_word = 1'b1;
        end
        KIND_CHECK: begin
          if (check_bad) begin
            done      = 1'b1;
            done_bad  = 1'b1;
            open_mid  = 1'b0;
            event_fcs = 1'b1;
          end else if (pre_match_fcs_q) begin
            open_mid = 1'b0;
            done     = 1'b1;
            if (t_entry.bytes == 5'd0) begin
              done_bad = 1'b1;
            end else begin
              out_word = 1'b1;
              out_end  = 1'b1;
            end
          end else if (t_entry.bytes == 5'd16) begin
            out_word = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end

    // The next packet's delimiter
    open_next = open_mid;
    if (t_entry.valid) begin
      case (t_entry.mark)
        MARK_FIRST: begin
          abandon        = open_mid;
          event_assembly = open_mid;
          open_next      = 1'b1;
          frame_new      = 1'b1;
          squash_next    = 1'b0;
          resync_next    = 1'b0;
        end
        MARK_CONT: begin
          if (resync_q) begin
            squash_next = 1'b1;
          end else if (!open_mid) begin
            event_smd   = 1'b1;
            squash_next = 1'b1;
          end else if ((t_entry.index != frame_index_q) || (t_entry.count != frame_count_q)) begin
            abandon        = 1'b1;
            event_assembly = 1'b1;
            open_next      = 1'b0;
            squash_next    = 1'b1;
          end else begin
            event_fragment = 1'b1;
            squash_next    = 1'b0;
          end
        end
        MARK_ERROR: begin
          event_smd = 1'b1;
        end
        MARK_RESET: begin
          abandon     = open_mid;
          open_next   = 1'b0;
          squash_next = 1'b0;
          resync_next = 1'b0;
        end
        default: begin
        end
      endcase
      if (t_entry.lost) begin
        abandon     = abandon || open_next;
        open_next   = 1'b0;
        squash_next = 1'b1;
        resync_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open_q    <= 1'b0;
      frame_started_q <= 1'b0;
      squash_q        <= 1'b0;
      resync_q        <= 1'b0;
    end else begin
      frame_open_q <= open_next;
      squash_q     <= squash_next;
      resync_q     <= resync_next;
      if (frame_new) begin
        frame_started_q <= 1'b0;
      end else if (out_word && !abandon) begin
        frame_started_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_new) begin
      frame_index_q <= t_entry.index;
      frame_count_q <= 2'd0;
    end else if (event_fragment) begin
      frame_count_q <= frame_count_q + 2'd1;
    end
  end

  // A frame abandoned in the cycle of one of its words drops that word, since it is rolled back anyway
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_valid <= 1'b0;
      frag_start <= 1'b0;
      frag_end   <= 1'b0;
      frag_done  <= 1'b0;
      frag_error <= 1'b0;
      stat_rx_fragment       <= 1'b0;
      stat_rx_smd_error      <= 1'b0;
      stat_rx_assembly_error <= 1'b0;
      stat_rx_pre_fcs_error  <= 1'b0;
    end else begin
      frag_valid <= out_word && !abandon;
      frag_start <= out_word && !abandon && !frame_started_q;
      frag_end   <= out_end && !abandon;
      frag_done  <= done || abandon;
      frag_error <= done_bad || abandon;
      stat_rx_fragment       <= event_fragment;
      stat_rx_smd_error      <= event_smd;
      stat_rx_assembly_error <= event_assembly;
      stat_rx_pre_fcs_error  <= event_fcs;
    end
  end

  always_ff @(posedge clk) begin
    frag_data  <= t_entry.data;
    frag_bytes <= (t_entry.kind == KIND_WORD) ? 5'd16 : t_entry.bytes;
  end

  // STAGE 5: EXPRESS PACKING
  // An express frame that started in lane 0 keeps half a word back. When its end word completes a
  // word and leaves bytes over, the remainder waits one cycle in the accumulator.
  logic [63:0]  exp_acc_q;
  logic         exp_first_q;
  logic         exp_data_here;
  logic         exp_end_here;
  logic [4:0]   exp_sum;
  logic         exp_cross;
  logic [3:0]   exp_fill;
  logic [127:0] exp_mix;
  logic         exp_new_valid;
  logic         exp_new_end;
  logic         exp_new_bad;
  logic [127:0] exp_new_data;
  logic [4:0]   exp_new_bytes;
  logic         exp_rest;               // a remainder follows next cycle
  logic         exp_rest_q;
  logic [3:0]   exp_rest_bytes_q;
  logic         exp_rest_bad_q;
  logic [31:0]  exp_rest_check_q;
  logic         exp_abort_wait_q;
  logic         x_valid;
  logic         x_abort;
  logic [127:0] x_data;
  logic [4:0]   x_bytes;
  logic         x_start;
  logic         x_end;
  logic         x_bad;
  logic [31:0]  x_check;

  assign exp_data_here = a_valid && a_data_express && (a_bytes != 5'd0);
  assign exp_end_here  = a_valid && a_end_express;
  assign exp_sum   = {1'b0, a_fill_data} + (exp_data_here ? a_bytes : 5'd0);
  assign exp_cross = exp_data_here && exp_sum[4];
  assign exp_fill  = exp_sum[3:0];
  assign exp_mix   = {a_lanes[127:64], a_fill_data[3] ? exp_acc_q : a_lanes[63:0]};

  always_comb begin
    exp_new_valid = 1'b0;
    exp_new_end   = 1'b0;
    exp_new_bad   = a_end_bad;
    exp_new_data  = exp_mix;
    exp_new_bytes = 5'd16;
    exp_rest      = 1'b0;
    if (reset_rise) begin
      exp_new_valid = 1'b0;
    end else if (exp_end_here && a_data_new) begin
      // Cut by a start in lane 0: whatever is held ends the frame with error
      exp_new_valid = 1'b1;
      exp_new_end   = 1'b1;
      exp_new_bad   = 1'b1;
      exp_new_data  = {64'd0, exp_acc_q};
      exp_new_bytes = a_fill_old[3] ? 5'd8 : 5'd16;
    end else if (exp_end_here && exp_cross && (exp_fill != 4'd0)) begin
      exp_new_valid = 1'b1;
      exp_new_bad   = 1'b0;
      exp_rest      = 1'b1;
    end else if (exp_end_here) begin
      exp_new_valid = 1'b1;
      exp_new_end   = 1'b1;
      exp_new_bytes = (exp_cross || (exp_fill == 4'd0)) ? 5'd16 : {1'b0, exp_fill};
    end else if (exp_cross) begin
      exp_new_valid = 1'b1;
      exp_new_bad   = 1'b0;
    end
  end

  logic exp_acc_clk;

  mms_clock_gate u_exp_acc_gate (
    .clk         (clk),
    .enable      (exp_data_here),
    .test_enable (test_mode),
    .gclk        (exp_acc_clk)
  );

  always_ff @(posedge exp_acc_clk) begin
    exp_acc_q <= exp_cross ? a_lanes[63:0] : exp_mix[63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_first_q <= 1'b0;
    end else if (a_valid && a_start_express && !reset_rise) begin
      exp_first_q <= 1'b1;
    end else if (exp_new_valid || reset_rise) begin
      exp_first_q <= 1'b0;
    end
  end

  // No express word follows a remainder in the next cycle: the next packet needs its header first
  assert property (@(posedge clk) disable iff (!rst_n) !(exp_rest_q && exp_new_valid));

  always_ff @(posedge clk) begin
    exp_rest_bytes_q <= exp_fill;
    exp_rest_bad_q   <= a_end_bad;
    exp_rest_check_q <= a_check;
  end

  // OUTPUT REGISTER TOWARD THE BUFFER
  // A remainder takes this cycle, and the abort of a receive reset follows the words before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_rest_q       <= 1'b0;
      exp_abort_wait_q <= 1'b0;
      x_valid          <= 1'b0;
      x_abort          <= 1'b0;
    end else begin
      exp_rest_q       <= exp_rest && !exp_rest_q;
      exp_abort_wait_q <= reset_rise && exp_rest_q;
      x_valid          <= exp_rest_q || exp_new_valid || exp_abort_wait_q || (reset_rise && !exp_rest_q);
      x_abort          <= !exp_rest_q && (exp_abort_wait_q || reset_rise);
    end
  end

  always_ff @(posedge clk) begin
    if (exp_rest_q) begin
      x_data  <= {64'd0, exp_acc_q};
      x_bytes <= {1'b0, exp_rest_bytes_q};
      x_start <= 1'b0;
      x_end   <= 1'b1;
      x_bad   <= exp_rest_bad_q;
      x_check <= exp_rest_check_q;
    end else begin
      x_data  <= exp_new_data;
      x_bytes <= exp_new_bytes;
      x_start <= exp_first_q;
      x_end   <= exp_new_end;
      x_bad   <= exp_new_bad;
      x_check <= a_check;
    end
  end

  // EXPRESS CHECK
  logic        exp_crc_valid;
  logic [31:0] exp_state_fcs;
  logic        exp_result_valid;
  logic [31:0] exp_result_fcs;
  logic [31:0] exp_check_q;

  assign exp_crc_valid = x_valid && !x_abort && !(x_end && x_bad);

  mms_crc32 u_crc_exp (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (exp_crc_valid),
    .in_start     (x_start),
    .in_final     (x_end),
    .in_data      (x_data),
    .in_bytes     (x_end ? x_bytes : 5'd16),
    .state_fcs    (exp_state_fcs),
    .result_valid (exp_result_valid),
    .result_fcs   (exp_result_fcs)
  );

  // Checked express ends are at least four words apart, since frames under 60 bytes fail without a check
  always_ff @(posedge clk) begin
    if (exp_crc_valid && x_end) begin
      exp_check_q <= x_check;
    end
  end

  mms_exp_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .wr_valid      (x_valid && !x_abort),
    .wr_abort      (x_valid && x_abort),
    .wr_data       (x_data),
    .wr_bytes      (x_bytes),
    .wr_start      (x_start),
    .wr_end        (x_end),
    .wr_error      (x_end && x_bad),
    .wr_await      (exp_crc_valid && x_end),
    .verdict_valid (exp_result_valid),
    .verdict_bad   (exp_result_fcs != exp_check_q),
    .out_valid     (exp_valid),
    .out_ready     (exp_ready),
    .out_data      (exp_data),
    .out_start     (exp_start),
    .out_end       (exp_end),
    .out_bytes     (exp_bytes),
    .out_error     (exp_error),
    .stat_frame    (stat_rx_exp_frame),
    .stat_error    (stat_rx_exp_error),
    .stat_overflow (stat_rx_exp_overflow)
  );

endmodule
