// Transmit merge of the express and preemptable streams, with preemption cuts and credit-based issue.
module mms_tx_merge #(
  parameter int CDC_DEPTH = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           tx_abort,
  input  logic [3:0]                     line_cut,      // the line ended a packet of the frame of this index

  // EXPRESS STREAM INPUT REGISTER
  input  logic                           exp_valid,
  output logic                           exp_ready,
  input  logic [135:0]                   exp_payload,   // {data, start, end, bytes, error}

  // PREEMPTABLE STREAM INPUT REGISTER
  input  logic                           pre_valid,
  output logic                           pre_ready,
  input  logic [135:0]                   pre_payload,

  // CONTROL
  input  logic                           hold_req,
  input  logic                           preempt_allowed,

  // VERIFICATION HANDSHAKE
  input  logic                           verify_req,
  input  logic                           respond_req,
  output logic                           verify_start,
  output logic                           respond_start,
  output logic                           verify_sent,

  // TRANSMIT FIFO FILL
  input  logic [$clog2(CDC_DEPTH+1)-1:0] fifo_wr_used,

  // WORD COMMAND (MERGE SELECT REGISTER)
  output logic                           cmd_valid,
  output logic [127:0]                   cmd_data,
  output logic                           cmd_consume,
  output logic                           cmd_shift,
  output logic                           cmd_tail,
  output logic [5:0]                     cmd_fill,
  output logic                           cmd_error,
  output logic [3:0]                     cmd_check,
  output logic                           cmd_head_lo,
  output logic                           cmd_head_hi,
  output logic [15:0]                    cmd_delimiter,
  output logic                           cmd_start,
  output logic                           cmd_term,
  output logic                           cmd_express,

  // CHECK SEQUENCES
  output logic [31:0]                    exp_fcs,
  output logic [31:0]                    pre_fcs,
  output logic [31:0]                    pre_mcrc,

  // STATUS AND COUNTER EVENTS
  output logic                           stat_pre_active,
  output logic                           stat_tx_exp_frame,
  output logic                           stat_tx_pre_frame,
  output logic                           stat_tx_fragment,
  output logic                           stat_tx_hold,
  output logic                           stat_tx_discard,

  // EXPRESS CUT BOUND
  output logic                           express_cut_allowed,
  output logic                           express_start_held
);

  import mms_pkg::*;

  localparam int USED_BITS   = $clog2(CDC_DEPTH + 1);
  localparam int EXP_SLOTS   = 4;
  localparam int PRE_SLOTS   = 5;
  localparam int ABORT_WORDS = 4;

  localparam logic [5:0] FILL_IDLE = 6'b111000;   // -8: neither data nor /T/ in the word

  localparam logic [3:0] CHECK_EXP_FCS = 4'b0001;
  localparam logic [3:0] CHECK_PRE_FCS = 4'b0010;
  localparam logic [3:0] CHECK_MCRC    = 4'b0100;
  localparam logic [3:0] CHECK_VERIFY  = 4'b1000;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DATA,
    PHASE_TAIL
  } phase_t;

  typedef enum logic [1:0] {
    KIND_EXP,
    KIND_PRE,
    KIND_VERIFY,
    KIND_RESPOND
  } kind_t;

  // Where the next /S/ goes, by the gap rule
  typedef enum logic [1:0] {
    PLAN_FRESH,     // lane 0 of the next word, deficit idle count cleared
    PLAN_LO,        // lane 0 of the next word
    PLAN_HI,        // lane 8 of the next word
    PLAN_IDLE_LO    // lane 0 after one idle word
  } plan_t;

  typedef enum logic [2:0] {
    WORD_NONE,
    WORD_START_LO,
    WORD_START_HI,
    WORD_IDLE,
    WORD_DATA,
    WORD_CUT,
    WORD_TAIL,
    WORD_ABORT
  } word_t;

  // GAP RULE
  // tpos is the /T/ lane counted from lane 0 of the word that ends the data, so 16 and up
  // means the /T/ is in the following word. The result holds the /S/ position after the
  // /T/ word in eighths of a word less one (0 is lane 8 of the /T/ word itself) and the new
  // deficit idle count. (d + 12 - g) mod 8 is the new count for both gaps of the rule.
  function automatic logic [4:0] gap_plan(input logic [4:0] tpos, input logic [2:0] deficit);
    logic [5:0] ahead;
    logic [3:0] sum;
    logic [2:0] eighths;
    ahead = {1'b0, tpos} + 6'd4;
    sum = {1'b0, deficit} + {1'b0, ahead[2:0]};
    eighths = ahead[5:3] + {2'b00, sum[3]} - {1'b0, tpos[4], 1'b0};
    return {eighths[1:0], sum[2:0]};
  endfunction

  // SIGNALS USED BEFORE THEIR SECTION
  logic   issue;
  word_t  word;
  phase_t phase_q;
  kind_t  kind_q;
  kind_t  data_kind;
  logic   consume_end;
  logic   term_now;
  logic   hi_in_tail;
  logic   pre_open_q;
  logic   pre_smd_q;
  logic   pre_cut_q;         // open frame preempted, waiting for its continuation
  logic   pre_ended_q;       // the line has ended the open frame
  logic   pre_line_close;
  logic   pre_line_discard;
  logic   exp_abort_line;
  logic   pre_abort_line;
  logic   tx_abort_q;
  logic   active_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_abort_q <= 1'b0;
    end else begin
      tx_abort_q <= tx_abort;
    end
  end

  // CREDITS
  // A word issued in cycle c is written at the end of c+1 and shows in used_q from c+3.
  logic [USED_BITS-1:0] used_q;
  logic                 issue_d1_q;
  logic                 issue_d2_q;
  logic [USED_BITS:0]   outstanding;
  logic                 credit_ok;
  logic                 line_low;

  assign outstanding = {1'b0, used_q} + (USED_BITS+1)'(issue_d1_q) + (USED_BITS+1)'(issue_d2_q);
  assign credit_ok = outstanding < (USED_BITS+1)'(CDC_DEPTH);
  assign line_low = outstanding <= (USED_BITS+1)'(ABORT_WORDS);

  // Registered copy for the start rule, where one cycle of age does no harm
  logic line_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      line_full_q <= 1'b0;
    end else begin
      line_full_q <= !line_low;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      used_q <= '0;
      issue_d1_q <= 1'b0;
      issue_d2_q <= 1'b0;
    end else begin
      used_q <= fifo_wr_used;
      issue_d1_q <= issue;
      issue_d2_q <= issue_d1_q;
    end
  end

  // PREEMPTION SHADOW AND HOLD
  logic active_q;
  logic hold_q;
  logic hold_force;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (active_load) begin
      active_q <= preempt_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold_req;
    end
  end

  assign hold_force = hold_req && active_q;

  // EXPRESS INPUT
  logic [127:0] exp_in_data;
  logic         exp_in_start;
  logic         exp_in_end;
  logic [4:0]   exp_in_bytes;
  logic         exp_in_error;

  assign {exp_in_data, exp_in_start, exp_in_end, exp_in_bytes, exp_in_error} = exp_payload;

  logic       exp_in_frame_q;   // a start was taken and its end was not
  logic       exp_discard_q;    // the rest of the input frame or run is dropped
  logic       exp_in_frame_next;
  logic       exp_discard_next;
  logic [2:0] exp_count_q;
  logic       exp_fcs_busy_q;
  logic       exp_keep;
  logic       exp_room;
  logic       exp_take;
  logic       exp_push;
  logic       exp_run_start;

  assign exp_keep = !tx_abort && (exp_in_start || (exp_in_frame_q && !exp_discard_q));
  assign exp_room = (exp_count_q < 3'(EXP_SLOTS)) && !(exp_in_end && exp_fcs_busy_q);
  assign exp_ready = rst_n && (tx_abort || !exp_keep || exp_room);
  assign exp_take = exp_valid && exp_ready;
  assign exp_push = exp_take && exp_keep;
  assign exp_run_start = exp_take && !tx_abort && !exp_in_start && !exp_in_frame_q && !exp_discard_q;

  always_comb begin
    exp_in_frame_next = exp_in_frame_q;
    if (exp_take && exp_in_start) begin
      exp_in_frame_next = 1'b1;
    end
    if (exp_take && exp_in_end) begin
      exp_in_frame_next = 1'b0;
    end
  end

  always_comb begin
    exp_discard_next = exp_discard_q;
    if (exp_take && exp_keep) begin
      exp_discard_next = 1'b0;
    end else if (exp_take) begin
      exp_discard_next = !exp_in_end;
    end
    if (tx_abort) begin
      exp_discard_next = exp_in_frame_next;
    end else if (exp_abort_line) begin
      exp_discard_next = exp_in_frame_q && !(exp_take && (exp_in_start || exp_in_end));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_in_frame_q <= 1'b0;
      exp_discard_q <= 1'b0;
    end else begin
      exp_in_frame_q <= exp_in_frame_next;
      exp_discard_q <= exp_discard_next;
    end
  end

  // EXPRESS BUFFER
  // Data sits in fixed slots and only the flags move, so a pop reaches few flops.
  logic [EXP_SLOTS-1:0] exp_write_slot_q;
  logic [EXP_SLOTS-1:0] exp_read_slot_q;
  logic [127:0]         exp_slot_data [EXP_SLOTS];
  logic [EXP_SLOTS-1:0] exp_pos_valid_q;
  logic [EXP_SLOTS-1:0] exp_pos_start_q;
  logic [EXP_SLOTS-1:0] exp_pos_end_q;
  logic [EXP_SLOTS-1:0] exp_pos_error_q;
  logic [4:0]           exp_pos_bytes_q [EXP_SLOTS];
  logic [127:0]         exp_head_data;
  logic                 exp_pop;
  logic                 exp_purge;
  logic                 exp_consume;
  logic                 exp_has_end;
  logic [1:0]           exp_head_age_q;
  logic                 exp_start_ready;
  logic                 exp_start_pending;

  assign exp_has_end = |(exp_pos_valid_q & exp_pos_end_q);
  assign exp_start_ready = exp_pos_valid_q[0] && exp_pos_start_q[0] && (exp_head_age_q == 2'd2 || exp_has_end || line_full_q);
  assign express_start_held = |(exp_pos_valid_q & exp_pos_start_q);
  assign exp_start_pending = express_start_held || (exp_valid && exp_in_start && !tx_abort);

  // Words left by an aborted frame are dropped from the head
  assign exp_purge = exp_pos_valid_q[0] && !exp_pos_start_q[0] && !(phase_q == PHASE_DATA && kind_q == KIND_EXP);
  assign exp_pop = exp_consume || exp_purge;

  // Flags after a pop and without one are both formed from registers; the pop picks late
  logic [EXP_SLOTS-1:0] exp_shifted_valid;
  logic [EXP_SLOTS-1:0] exp_shifted_start;
  logic [EXP_SLOTS-1:0] exp_shifted_end;
  logic [EXP_SLOTS-1:0] exp_shifted_error;
  logic [4:0]           exp_shifted_bytes [EXP_SLOTS];
  logic [EXP_SLOTS-1:0] exp_staying_valid;
  logic [EXP_SLOTS-1:0] exp_staying_start;
  logic [EXP_SLOTS-1:0] exp_staying_end;
  logic [EXP_SLOTS-1:0] exp_staying_error;
  logic [4:0]           exp_staying_bytes [EXP_SLOTS];

  always_comb begin
    for (int pos = 0; pos < EXP_SLOTS; pos++) begin
      if (exp_push && exp_count_q == 3'(pos + 1)) begin
        exp_shifted_valid[pos] = 1'b1;
        exp_shifted_start[pos] = exp_in_start;
        exp_shifted_end[pos] = exp_in_end;
        exp_shifted_error[pos] = exp_in_error && exp_in_end;
        exp_shifted_bytes[pos] = exp_in_end ? exp_in_bytes : 5'd16;
      end else if (pos < EXP_SLOTS - 1) begin
        exp_shifted_valid[pos] = exp_pos_valid_q[(pos + 1) % EXP_SLOTS];
        exp_shifted_start[pos] = exp_pos_start_q[(pos + 1) % EXP_SLOTS];
        exp_shifted_end[pos] = exp_pos_end_q[(pos + 1) % EXP_SLOTS];
        exp_shifted_error[pos] = exp_pos_error_q[(pos + 1) % EXP_SLOTS];
        exp_shifted_bytes[pos] = exp_pos_bytes_q[(pos + 1) % EXP_SLOTS];
      end else begin
        exp_shifted_valid[pos] = 1'b0;
        exp_shifted_start[pos] = 1'b0;
        exp_shifted_end[pos] = 1'b0;
        exp_shifted_error[pos] = 1'b0;
        exp_shifted_bytes[pos] = 5'd16;
      end
      if (exp_push && exp_count_q == 3'(pos)) begin
        exp_staying_valid[pos] = 1'b1;
        exp_staying_start[pos] = exp_in_start;
        exp_staying_end[pos] = exp_in_end;
        exp_staying_error[pos] = exp_in_error && exp_in_end;
        exp_staying_bytes[pos] = exp_in_end ? exp_in_bytes : 5'd16;
      end else begin
        exp_staying_valid[pos] = exp_pos_valid_q[pos];
        exp_staying_start[pos] = exp_pos_start_q[pos];
        exp_staying_end[pos] = exp_pos_end_q[pos];
        exp_staying_error[pos] = exp_pos_error_q[pos];
        exp_staying_bytes[pos] = exp_pos_bytes_q[pos];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      exp_count_q <= '0;
      exp_write_slot_q <= EXP_SLOTS'(1);
      exp_read_slot_q <= EXP_SLOTS'(1);
      exp_pos_valid_q <= '0;
    end else begin
      exp_count_q <= exp_count_q + 3'(exp_push) - 3'(exp_pop);
      if (exp_push) begin
        exp_write_slot_q <= {exp_write_slot_q[EXP_SLOTS-2:0], exp_write_slot_q[EXP_SLOTS-1]};
      end
      if (exp_pop) begin
        exp_read_slot_q <= {exp_read_slot_q[EXP_SLOTS-2:0], exp_read_slot_q[EXP_SLOTS-1]};
      end
      exp_pos_valid_q <= exp_pop ? exp_shifted_valid : exp_staying_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (exp_pop) begin
      exp_pos_start_q <= exp_shifted_start;
      exp_pos_end_q <= exp_shifted_end;
      exp_pos_error_q <= exp_shifted_error;
      exp_pos_bytes_q <= exp_shifted_bytes;
    end else begin
      exp_pos_start_q <= exp_staying_start;
      exp_pos_end_q <= exp_staying_end;
      exp_pos_error_q <= exp_staying_error;
      exp_pos_bytes_q <= exp_staying_bytes;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < EXP_SLOTS; slot++) begin
      if (exp_push && exp_write_slot_q[slot]) begin
        exp_slot_data[slot] <= exp_in_data;
      end
    end
  end

  // Cycles the head word has waited, held at 2
  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort || exp_pop || !exp_pos_valid_q[0]) begin
      exp_head_age_q <= '0;
    end else if (exp_head_age_q != 2'd2) begin
      exp_head_age_q <= exp_head_age_q + 2'd1;
    end
  end

  always_comb begin
    exp_head_data = '0;
    for (int slot = 0; slot < EXP_SLOTS; slot++) begin
      exp_head_data = exp_head_data | ({128{exp_read_slot_q[slot]}} & exp_slot_data[slot]);
    end
  end

  // EXPRESS CRC
  // Words are folded as they are taken, so the FCS is ready before the end word is sent.
  logic       crc_rst_n;
  logic [1:0] exp_fcs_age_q;
  logic       exp_fcs_ready;
  logic       exp_fcs_release;

  assign crc_rst_n = rst_n && !tx_abort;

  mms_crc32 u_exp_crc (
    .clk          (clk),
    .rst_n        (crc_rst_n),
    .in_valid     (exp_push),
    .in_start     (exp_in_start),
    .in_final     (exp_in_end),
    .in_data      (exp_in_data),
    .in_bytes     (exp_in_end ? exp_in_bytes : 5'd16),
    .state_fcs    (),
    .result_valid (),
    .result_fcs   (exp_fcs)
  );

  // One FCS in flight per class: a second end word waits until the first frame's /T/ is issued
  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      exp_fcs_busy_q <= 1'b0;
      exp_fcs_age_q <= '0;
    end else if (exp_push && exp_in_end) begin
      exp_fcs_busy_q <= 1'b1;
      exp_fcs_age_q <= '0;
    end else begin
      if (exp_fcs_release || (exp_purge && exp_pos_end_q[0])) begin
        exp_fcs_busy_q <= 1'b0;
      end
      if (exp_fcs_age_q != 2'd2) begin
        exp_fcs_age_q <= exp_fcs_age_q + 2'd1;
      end
    end
  end

  assign exp_fcs_ready = exp_fcs_age_q == 2'd2;

  // PREEMPTABLE INPUT
  logic [127:0] pre_in_data;
  logic         pre_in_start;
  logic         pre_in_end;
  logic [4:0]   pre_in_bytes;
  logic         pre_in_error;

  assign {pre_in_data, pre_in_start, pre_in_end, pre_in_bytes, pre_in_error} = pre_payload;

  logic       pre_in_frame_q;
  logic       pre_discard_q;
  logic       pre_in_frame_next;
  logic       pre_discard_next;
  logic [2:0] pre_count_q;
  logic       pre_fcs_busy_q;
  logic       pre_keep;
  logic       pre_room;
  logic       pre_take;
  logic       pre_push;
  logic       pre_run_start;

  assign pre_keep = !tx_abort && (pre_in_start || (pre_in_frame_q && !pre_discard_q));
  assign pre_room = (pre_count_q < 3'(PRE_SLOTS)) && !(pre_in_end && pre_fcs_busy_q);
  assign pre_ready = rst_n && (tx_abort || !pre_keep || pre_room);
  assign pre_take = pre_valid && pre_ready;
  assign pre_push = pre_take && pre_keep;
  assign pre_run_start = pre_take && !tx_abort && !pre_in_start && !pre_in_frame_q && !pre_discard_q;

  always_comb begin
    pre_in_frame_next = pre_in_frame_q;
    if (pre_take && pre_in_start) begin
      pre_in_frame_next = 1'b1;
    end
    if (pre_take && pre_in_end) begin
      pre_in_frame_next = 1'b0;
    end
  end

  always_comb begin
    pre_discard_next = pre_discard_q;
    if (pre_take && pre_keep) begin
      pre_discard_next = 1'b0;
    end else if (pre_take) begin
      pre_discard_next = !pre_in_end;
    end
    if (tx_abort) begin
      pre_discard_next = pre_in_frame_next;
    end else if (pre_abort_line) begin
      pre_discard_next = pre_in_frame_q && !(pre_take && (pre_in_start || pre_in_end));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_in_frame_q <= 1'b0;
      pre_discard_q <= 1'b0;
    end else begin
      pre_in_frame_q <= pre_in_frame_next;
      pre_discard_q <= pre_discard_next || pre_line_discard;
    end
  end

  // LOOKAHEAD QUEUE
  // Position 0 is the word that leaves next, positions 1 to 4 the words behind it.
  logic [PRE_SLOTS-1:0] pre_write_slot_q;
  logic [PRE_SLOTS-1:0] pre_read_slot_q;
  logic [127:0]         pre_slot_data [PRE_SLOTS];
  logic [PRE_SLOTS-1:0] pre_pos_valid_q;
  logic [PRE_SLOTS-1:0] pre_pos_start_q;
  logic [PRE_SLOTS-1:0] pre_pos_end_q;
  logic [PRE_SLOTS-1:0] pre_pos_error_q;
  logic [4:0]           pre_pos_bytes_q [PRE_SLOTS];
  logic [127:0]         pre_head_data;
  logic                 pre_pop;
  logic                 pre_purge;
  logic                 pre_consume;
  logic                 pre_has_end;
  logic                 pre_has_start;
  logic                 pre_abandon;
  logic [1:0]           pre_head_age_q;

  assign pre_has_end = |(pre_pos_valid_q & pre_pos_end_q);
  assign pre_has_start = |(pre_pos_valid_q & pre_pos_start_q);

  // A preempted frame whose next word is a new start will never be continued
  assign pre_abandon = pre_open_q && pre_cut_q && !pre_ended_q && pre_pos_valid_q[0] && pre_pos_start_q[0];
  assign pre_purge = pre_pos_valid_q[0] && !pre_pos_start_q[0] && !pre_open_q;
  assign pre_pop = pre_consume || pre_purge;

  // Flags after a pop and without one are both formed from registers; the pop picks late
  logic [PRE_SLOTS-1:0] pre_shifted_valid;
  logic [PRE_SLOTS-1:0] pre_shifted_start;
  logic [PRE_SLOTS-1:0] pre_shifted_end;
  logic [PRE_SLOTS-1:0] pre_shifted_error;
  logic [4:0]           pre_shifted_bytes [PRE_SLOTS];
  logic [PRE_SLOTS-1:0] pre_staying_valid;
  logic [PRE_SLOTS-1:0] pre_staying_start;
  logic [PRE_SLOTS-1:0] pre_staying_end;
  logic [PRE_SLOTS-1:0] pre_staying_error;
  logic [4:0]           pre_staying_bytes [PRE_SLOTS];

  always_comb begin
    for (int pos = 0; pos < PRE_SLOTS; pos++) begin
      if (pre_push && pre_count_q == 3'(pos + 1)) begin
        pre_shifted_valid[pos] = 1'b1;
        pre_shifted_start[pos] = pre_in_start;
        pre_shifted_end[pos] = pre_in_end;
        pre_shifted_error[pos] = pre_in_error && pre_in_end;
        pre_shifted_bytes[pos] = pre_in_end ? pre_in_bytes : 5'd16;
      end else if (pos < PRE_SLOTS - 1) begin
        pre_shifted_valid[pos] = pre_pos_valid_q[(pos + 1) % PRE_SLOTS];
        pre_shifted_start[pos] = pre_pos_start_q[(pos + 1) % PRE_SLOTS];
        pre_shifted_end[pos] = pre_pos_end_q[(pos + 1) % PRE_SLOTS];
        pre_shifted_error[pos] = pre_pos_error_q[(pos + 1) % PRE_SLOTS];
        pre_shifted_bytes[pos] = pre_pos_bytes_q[(pos + 1) % PRE_SLOTS];
      end else begin
        pre_shifted_valid[pos] = 1'b0;
        pre_shifted_start[pos] = 1'b0;
        pre_shifted_end[pos] = 1'b0;
        pre_shifted_error[pos] = 1'b0;
        pre_shifted_bytes[pos] = 5'd16;
      end
      if (pre_push && pre_count_q == 3'(pos)) begin
        pre_staying_valid[pos] = 1'b1;
        pre_staying_start[pos] = pre_in_start;
        pre_staying_end[pos] = pre_in_end;
        pre_staying_error[pos] = pre_in_error && pre_in_end;
        pre_staying_bytes[pos] = pre_in_end ? pre_in_bytes : 5'd16;
      end else begin
        pre_staying_valid[pos] = pre_pos_valid_q[pos];
        pre_staying_start[pos] = pre_pos_start_q[pos];
        pre_staying_end[pos] = pre_pos_end_q[pos];
        pre_staying_error[pos] = pre_pos_error_q[pos];
        pre_staying_bytes[pos] = pre_pos_bytes_q[pos];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      pre_count_q <= '0;
      pre_write_slot_q <= PRE_SLOTS'(1);
      pre_read_slot_q <= PRE_SLOTS'(1);
      pre_pos_valid_q <= '0;
    end else begin
      pre_count_q <= pre_count_q + 3'(pre_push) - 3'(pre_pop);
      if (pre_push) begin
        pre_write_slot_q <= {pre_write_slot_q[PRE_SLOTS-2:0], pre_write_slot_q[PRE_SLOTS-1]};
      end
      if (pre_pop) begin
        pre_read_slot_q <= {pre_read_slot_q[PRE_SLOTS-2:0], pre_read_slot_q[PRE_SLOTS-1]};
      end
      pre_pos_valid_q <= pre_pop ? pre_shifted_valid : pre_staying_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pre_pop) begin
      pre_pos_start_q <= pre_shifted_start;
      pre_pos_end_q <= pre_shifted_end;
      pre_pos_error_q <= pre_shifted_error;
      pre_pos_bytes_q <= pre_shifted_bytes;
    end else begin
      pre_pos_start_q <= pre_staying_start;
      pre_pos_end_q <= pre_staying_end;
      pre_pos_error_q <= pre_staying_error;
      pre_pos_bytes_q <= pre_staying_bytes;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PRE_SLOTS; slot++) begin
      if (pre_push && pre_write_slot_q[slot]) begin
        pre_slot_data[slot] <= pre_in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort || pre_pop || !pre_pos_valid_q[0]) begin
      pre_head_age_q <= '0;
    end else if (pre_head_age_q != 2'd2) begin
      pre_head_age_q <= pre_head_age_q + 2'd1;
    end
  end

  always_comb begin
    pre_head_data = '0;
    for (int slot = 0; slot < PRE_SLOTS; slot++) begin
      pre_head_data = pre_head_data | ({128{pre_read_slot_q[slot]}} & pre_slot_data[slot]);
    end
  end

  // PREEMPTABLE CRC
  // Words are folded as they enter the queue. Each slot keeps the CRC state after its word,
  // so the mCRC of a cut is the kept state of the last word sent.
  logic [31:0]          pre_state_fcs;
  logic [1:0]           pre_fcs_age_q;
  logic                 pre_fcs_ready;
  logic                 pre_fcs_release;
  logic [PRE_SLOTS-1:0] capture1_slot_q;
  logic [PRE_SLOTS-1:0] capture2_slot_q;
  logic [31:0]          pre_slot_state [PRE_SLOTS];
  logic [PRE_SLOTS-1:0] pre_slot_ready_q;
  logic [31:0]          pre_head_state;
  logic [31:0]          mcrc_q;
  logic                 mcrc_wait_q;
  logic [PRE_SLOTS-1:0] mcrc_slot_q;

  mms_crc32 u_pre_crc (
    .clk          (clk),
    .rst_n        (crc_rst_n),
    .in_valid     (pre_push),
    .in_start     (pre_in_start),
    .in_final     (pre_in_end),
    .in_data      (pre_in_data),
    .in_bytes     (pre_in_end ? pre_in_bytes : 5'd16),
    .state_fcs    (pre_state_fcs),
    .result_valid (),
    .result_fcs   (pre_fcs)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      pre_fcs_busy_q <= 1'b0;
      pre_fcs_age_q <= '0;
    end else if (pre_push && pre_in_end) begin
      pre_fcs_busy_q <= 1'b1;
      pre_fcs_age_q <= '0;
    end else begin
      if (pre_fcs_release || (pre_purge && pre_pos_end_q[0])) begin
        pre_fcs_busy_q <= 1'b0;
      end
      if (pre_fcs_age_q != 2'd2) begin
        pre_fcs_age_q <= pre_fcs_age_q + 2'd1;
      end
    end
  end

  assign pre_fcs_ready = pre_fcs_age_q == 2'd2;

  // The state after a word taken in cycle a shows on state_fcs in cycle a+2
  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      capture1_slot_q <= '0;
      capture2_slot_q <= '0;
    end else begin
      capture1_slot_q <= (pre_push && !pre_in_end) ? pre_write_slot_q : '0;
      capture2_slot_q <= capture1_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      pre_slot_ready_q <= '0;
    end else begin
      for (int slot = 0; slot < PRE_SLOTS; slot++) begin
        if (pre_push && pre_write_slot_q[slot]) begin
          pre_slot_ready_q[slot] <= 1'b0;
        end else if (capture2_slot_q[slot]) begin
          pre_slot_ready_q[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PRE_SLOTS; slot++) begin
      if (capture2_slot_q[slot]) begin
        pre_slot_state[slot] <= pre_state_fcs;
      end
    end
  end

  always_comb begin
    pre_head_state = '0;
    for (int slot = 0; slot < PRE_SLOTS; slot++) begin
      pre_head_state = pre_head_state | ({32{pre_read_slot_q[slot]}} & pre_slot_state[slot]);
    end
  end

  // mCRC of the last preemptable word sent, taken as soon as its state exists
  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      mcrc_wait_q <= 1'b0;
    end else if (pre_consume) begin
      mcrc_wait_q <= !(|(capture2_slot_q & pre_read_slot_q)) && !(|(pre_slot_ready_q & pre_read_slot_q));
    end else if (|(capture2_slot_q & mcrc_slot_q)) begin
      mcrc_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pre_consume) begin
      mcrc_slot_q <= pre_read_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pre_consume && |(capture2_slot_q & pre_read_slot_q)) begin
      mcrc_q <= pre_state_fcs ^ MCRC_MASK;
    end else if (pre_consume && |(pre_slot_ready_q & pre_read_slot_q)) begin
      mcrc_q <= pre_head_state ^ MCRC_MASK;
    end else if (!pre_consume && mcrc_wait_q && |(capture2_slot_q & mcrc_slot_q)) begin
      mcrc_q <= pre_state_fcs ^ MCRC_MASK;
    end
  end

  assign pre_mcrc = mcrc_q;

  // PACKET STATE
  logic       shift_q;           // data of the packet moved up by 8 lanes
  logic       first_pending_q;   // start word not yet sent after a lane 8 start
  logic [1:0] verify_word_q;
  logic [4:0] end_tpos_q;        // /T/ lane counted from the word that ended the data
  logic [4:0] end_position_q;    // lane after the last data byte, same count
  logic       end_error_q;
  logic [3:0] end_check_q;
  plan_t      plan_q;
  logic [2:0] plan_deficit_q;
  logic       idle_done_q;
  logic [2:0] deficit_q;

  // PREEMPTABLE FRAME STATE
  logic [1:0] pre_index_q;
  logic [1:0] smd_index_q;
  logic [1:0] frag_count_q;
  logic [2:0] sent_q;            // words of the fragment sent, 4 and up held at 4
  logic       cut_q;

  // HEAD OF THE CURRENT SOURCE
  logic [1:0]   verify_index;
  logic         exp_head_valid;
  logic         exp_head_start;
  logic         pre_head_valid;
  logic         pre_head_start;
  logic         head_valid;
  logic         head_start;
  logic         head_end;
  logic         head_error;
  logic [4:0]   head_bytes;
  logic         head_fcs_ready;

  assign exp_head_valid = exp_pos_valid_q[0];
  assign exp_head_start = exp_pos_start_q[0];
  assign pre_head_valid = pre_pos_valid_q[0];
  assign pre_head_start = pre_pos_start_q[0];

  always_comb begin
    head_valid = 1'b1;
    head_start = 1'b0;
    head_end = verify_index == 2'd3;
    head_error = 1'b0;
    head_bytes = (verify_index == 2'd3) ? 5'd12 : 5'd16;
    head_fcs_ready = 1'b1;
    if (data_kind == KIND_EXP) begin
      head_valid = exp_head_valid;
      head_start = exp_head_start;
      head_end = exp_pos_end_q[0];
      head_error = exp_pos_error_q[0];
      head_bytes = exp_pos_bytes_q[0];
      head_fcs_ready = exp_fcs_ready;
    end else if (data_kind == KIND_PRE) begin
      head_valid = pre_head_valid;
      head_start = pre_head_start;
      head_end = pre_pos_end_q[0];
      head_error = pre_pos_error_q[0];
      head_bytes = pre_pos_bytes_q[0];
      head_fcs_ready = pre_fcs_ready;
    end
  end

  // NEXT PACKET CHOICE
  // Registered every cycle. A preemptable frame whose end word is at the head counts as
  // closed, so that the choice is ready for a start in the /T/ word.
  logic  next_valid_q;
  kind_t next_kind_q;
  logic  next_continue_q;
  logic  choice_valid;
  kind_t choice_kind;
  logic  choice_continue;
  logic  pre_closing;
  logic  pre_open_effective;
  logic  pre_next_is_start;
  logic  pre_new_ready;
  logic  pre_continue_ready;
  logic  next_ready;

  assign pre_closing = phase_q == PHASE_DATA && kind_q == KIND_PRE && !cut_q && pre_head_valid && pre_pos_end_q[0] && !pre_head_start;
  assign pre_open_effective = pre_open_q && !pre_closing;
  assign pre_next_is_start = pre_closing ? (pre_pos_valid_q[1] && pre_pos_start_q[1]) : (pre_head_valid && pre_head_start);

  always_comb begin
    choice_valid = 1'b1;
    choice_kind = KIND_EXP;
    choice_continue = 1'b0;
    if (exp_start_pending) begin
      choice_kind = KIND_EXP;
    end else if (respond_req && !pre_open_effective) begin
      choice_kind = KIND_RESPOND;
    end else if (verify_req && !pre_open_effective) begin
      choice_kind = KIND_VERIFY;
    end else if (pre_open_q && pre_cut_q && !hold_force && pre_head_valid) begin
      choice_kind = KIND_PRE;
      choice_continue = 1'b1;
    end else if (!pre_open_effective && !hold_force && pre_next_is_start) begin
      choice_kind = KIND_PRE;
    end else begin
      choice_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      next_valid_q <= 1'b0;
      next_kind_q <= KIND_EXP;
      next_continue_q <= 1'b0;
    end else begin
      next_valid_q <= choice_valid;
      next_kind_q <= choice_kind;
      next_continue_q <= choice_continue;
    end
  end

  // The registered choice is checked again against the present state before a start
  // A packet starts once its first word has waited 2 cycles, its end word is in, or the FIFO
  // holds enough words. A short frame sent straight into a nearly empty FIFO would otherwise
  // stall for its FCS before its last word and run the FIFO dry.
  assign pre_new_ready = pre_head_valid && pre_head_start && (pre_head_age_q == 2'd2 || pre_has_end || line_full_q) && !pre_open_q && !hold_force;
  assign pre_continue_ready = pre_head_valid && !pre_head_start && (pre_head_age_q == 2'd2 || pre_has_end || line_full_q) && pre_open_q && pre_cut_q && !pre_ended_q && !hold_force;

  always_comb begin
    next_ready = 1'b0;
    if (next_valid_q) begin
      unique case (next_kind_q)
        KIND_EXP:     next_ready = exp_start_ready;
        KIND_PRE:     next_ready = next_continue_q ? pre_continue_ready : pre_new_ready;
        KIND_VERIFY:  next_ready = verify_req && !pre_open_q;
        KIND_RESPOND: next_ready = respond_req && !pre_open_q;
      endcase
    end
  end

  // CUT DECISION
  // From registered inputs only. The word leaving this cycle enters as a late select.
  logic [PRE_SLOTS-1:0] whole;       // a full word of the open frame
  logic [PRE_SLOTS-1:0] end_enough;  // the frame's end word with 12 bytes or more
  logic                 allow_if_leaving;
  logic                 allow_if_staying;
  logic                 leaving;
  logic                 cut_allow;
  logic                 cut_next;

  always_comb begin
    for (int pos = 0; pos < PRE_SLOTS; pos++) begin
      whole[pos] = pre_pos_valid_q[pos] && !pre_pos_start_q[pos] && !pre_pos_end_q[pos];
      end_enough[pos] = pre_pos_valid_q[pos] && !pre_pos_start_q[pos] && pre_pos_end_q[pos] && pre_pos_bytes_q[pos] >= 5'd12;
    end
  end

  assign allow_if_leaving = sent_q >= 3'd3 && whole[1] && whole[2] && whole[3] && (whole[4] || end_enough[4]);
  assign allow_if_staying = sent_q >= 3'd4 && whole[0] && whole[1] && whole[2] && (whole[3] || end_enough[3]);
  assign leaving = issue && word == WORD_DATA && kind_q == KIND_PRE;
  assign cut_allow = leaving ? allow_if_leaving : allow_if_staying;
  assign cut_next = phase_q == PHASE_DATA && kind_q == KIND_PRE && pre_smd_q && !cut_q && (exp_start_pending || hold_force) && cut_allow;

  // WORD SELECTION
  logic       abort_gap;
  logic       start_lo_wait;
  logic       data_wait;
  logic [4:0] tail_plan;
  logic       head_shift;
  logic [5:0] head_position;   // lane after the head's last byte
  logic [5:0] head_tpos;

  // In the idle phase the only word that takes data is a lane 0 start, which shifts by 8
  assign data_kind = (phase_q == PHASE_IDLE) ? next_kind_q : kind_q;
  assign head_shift = (phase_q == PHASE_IDLE) || shift_q;
  assign verify_index = (phase_q == PHASE_IDLE) ? 2'd0 : verify_word_q;
  assign head_position = {1'b0, head_shift, 3'b000} + {1'b0, head_bytes};
  assign head_tpos = head_position + (head_error ? 6'd1 : 6'd4);
  assign tail_plan = gap_plan(end_tpos_q, deficit_q);

  // The word that holds check bytes waits for its FCS, which shows 4 cycles after the end word was taken
  assign start_lo_wait = head_end && !head_error && !head_fcs_ready;
  assign data_wait = head_end && !head_error && !head_fcs_ready && ({1'b0, shift_q, 3'b000} + {1'b0, head_bytes}) < 6'd16;
  assign abort_gap = !head_valid ? line_low : (head_start && !first_pending_q);

  always_comb begin
    word = WORD_NONE;
    unique case (phase_q)
      PHASE_IDLE: begin
        if (next_ready) begin
          if (plan_q == PLAN_IDLE_LO && !idle_done_q) begin
            word = WORD_IDLE;
          end else if (plan_q == PLAN_HI) begin
            word = WORD_START_HI;
          end else if (!start_lo_wait) begin
            word = WORD_START_LO;
          end
        end
      end
      PHASE_DATA: begin
        if (kind_q == KIND_VERIFY || kind_q == KIND_RESPOND) begin
          word = WORD_DATA;
        end else if (kind_q == KIND_PRE && cut_q) begin
          word = WORD_CUT;
        end else if (head_valid && (!head_start || first_pending_q)) begin
          if (!data_wait) begin
            word = WORD_DATA;
          end
        end else if (abort_gap) begin
          word = WORD_ABORT;
        end
      end
      PHASE_TAIL: begin
        if (!(end_check_q == CHECK_EXP_FCS && !exp_fcs_ready) && !(end_check_q == CHECK_PRE_FCS && !pre_fcs_ready)) begin
          word = WORD_TAIL;
        end
      end
      default: begin
        word = WORD_NONE;
      end
    endcase
  end

  assign issue = word != WORD_NONE && credit_ok && !tx_abort && rst_n;
  assign hi_in_tail = word == WORD_TAIL && tail_plan[4:3] == 2'd0 && next_ready;
  assign exp_consume = issue && (word == WORD_START_LO || word == WORD_DATA) && data_kind == KIND_EXP;
  assign pre_consume = issue && (word == WORD_START_LO || word == WORD_DATA) && data_kind == KIND_PRE;
  assign consume_end = (word == WORD_START_LO || word == WORD_DATA) && head_end;
  assign term_now = consume_end && head_tpos < 6'd16;
  // Only a gap abort ends the input frame. After an abort for a start at the head, the frame
  // open at the input is the new one, and it is kept.
  assign exp_abort_line = issue && word == WORD_ABORT && kind_q == KIND_EXP && !exp_head_valid;
  assign pre_abort_line = issue && word == WORD_ABORT && kind_q == KIND_PRE && !pre_head_valid;
  assign exp_fcs_release = issue && ((word == WORD_TAIL && kind_q == KIND_EXP) || (term_now && data_kind == KIND_EXP));
  assign pre_fcs_release = issue && ((word == WORD_TAIL && kind_q == KIND_PRE) || (term_now && data_kind == KIND_PRE));

  // WORD COMMAND
  logic         starting;
  logic         start_kind_hi;
  logic [127:0] data_next;
  logic         consume_next;
  logic         shift_next;
  logic         tail_next;
  logic [5:0]   fill_next;
  logic         error_next;
  logic [3:0]   check_next;
  logic         head_lo_next;
  logic         head_hi_next;
  logic [15:0]  delimiter_next;
  logic         term_next;
  logic [3:0]   class_check;
  logic [4:0]   plan_next;
  logic [4:0]   cut_tpos;

  assign starting = word == WORD_START_LO || word == WORD_START_HI || hi_in_tail;
  assign start_kind_hi = word == WORD_START_HI || hi_in_tail;
  assign cut_tpos = shift_q ? 5'd28 : 5'd20;

  always_comb begin
    unique case (data_kind)
      KIND_EXP:     class_check = CHECK_EXP_FCS;
      KIND_PRE:     class_check = CHECK_PRE_FCS;
      default:      class_check = CHECK_VERIFY;
    endcase
  end

  always_comb begin
    unique case (next_kind_q)
      KIND_EXP:     delimiter_next = {SFD, PREAMBLE};
      KIND_VERIFY:  delimiter_next = {SMD_V, PREAMBLE};
      KIND_RESPOND: delimiter_next = {SMD_R, PREAMBLE};
      default: begin
        if (next_continue_q) begin
          delimiter_next = {FRAG_COUNT[frag_count_q], SMD_C[pre_index_q]};
        end else if (active_q) begin
          delimiter_next = {SMD_S[smd_index_q], PREAMBLE};
        end else begin
          delimiter_next = {SFD, PREAMBLE};
        end
      end
    endcase
  end

  always_comb begin
    if (data_kind == KIND_EXP && (word == WORD_START_LO || word == WORD_DATA)) begin
      data_next = exp_head_data;
    end else if (data_kind == KIND_PRE && (word == WORD_START_LO || word == WORD_DATA)) begin
      data_next = pre_head_data;
    end else begin
      data_next = '0;
    end
  end

  always_comb begin
    consume_next = 1'b0;
    shift_next = shift_q;
    tail_next = 1'b0;
    fill_next = FILL_IDLE;
    error_next = 1'b0;
    check_next = '0;
    head_lo_next = 1'b0;
    head_hi_next = 1'b0;
    term_next = 1'b0;
    unique case (word)
      WORD_START_LO, WORD_DATA: begin
        consume_next = 1'b1;
        shift_next = (word == WORD_START_LO) || shift_q;
        head_lo_next = word == WORD_START_LO;
        if (head_end) begin
          tail_next = head_position < 6'd16;
          fill_next = head_position;
          error_next = head_error;
          check_next = head_error ? 4'b0000 : class_check;
          term_next = head_tpos < 6'd16;
        end
      end
      WORD_START_HI: begin
        tail_next = 1'b1;
        head_hi_next = 1'b1;
      end
      WORD_IDLE: begin
        tail_next = 1'b1;
      end
      WORD_CUT: begin
        tail_next = 1'b1;
        fill_next = shift_q ? 6'd8 : 6'd0;
        check_next = CHECK_MCRC;
        term_next = 1'b1;
      end
      WORD_TAIL: begin
        tail_next = 1'b1;
        fill_next = {1'b0, end_position_q} - 6'd16;
        error_next = end_error_q;
        check_next = end_check_q;
        head_hi_next = hi_in_tail;
        term_next = 1'b1;
      end
      WORD_ABORT: begin
        tail_next = 1'b1;
        fill_next = 6'd0;
        error_next = 1'b1;
        term_next = 1'b1;
      end
      default: begin
        consume_next = 1'b0;
      end
    endcase
  end

  // Gap plan of the word that carries a /T/
  always_comb begin
    unique case (word)
      WORD_CUT:   plan_next = gap_plan(cut_tpos, deficit_q);
      WORD_TAIL:  plan_next = tail_plan;
      WORD_ABORT: plan_next = gap_plan(5'd1, deficit_q);
      default:    plan_next = gap_plan(head_tpos[4:0], deficit_q);
    endcase
  end

  // MERGE SELECT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data <= data_next;
    cmd_consume <= consume_next;
    cmd_shift <= shift_next;
    cmd_tail <= tail_next;
    cmd_fill <= fill_next;
    cmd_error <= error_next;
    cmd_check <= check_next;
    cmd_head_lo <= head_lo_next;
    cmd_head_hi <= head_hi_next;
    cmd_delimiter <= delimiter_next;
    cmd_start <= head_lo_next || head_hi_next;
    cmd_term <= term_next;
    cmd_express <= starting && next_kind_q == KIND_EXP;
  end

  // PACKET STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      phase_q <= PHASE_IDLE;
      kind_q <= KIND_EXP;
      shift_q <= 1'b0;
      first_pending_q <= 1'b0;
      verify_word_q <= '0;
      plan_q <= PLAN_FRESH;
      plan_deficit_q <= '0;
      idle_done_q <= 1'b0;
      deficit_q <= '0;
    end else if (issue) begin
      if (word == WORD_IDLE) begin
        idle_done_q <= 1'b1;
      end

      // Start of a packet
      if (starting) begin
        kind_q <= next_kind_q;
        phase_q <= PHASE_DATA;
        shift_q <= word == WORD_START_LO;
        first_pending_q <= start_kind_hi && !(next_kind_q == KIND_PRE && next_continue_q) && (next_kind_q == KIND_EXP || next_kind_q == KIND_PRE);
        verify_word_q <= (word == WORD_START_LO) ? 2'd1 : 2'd0;
        idle_done_q <= 1'b0;
        if (hi_in_tail) begin
          deficit_q <= tail_plan[2:0];
        end else if (plan_q == PLAN_FRESH) begin
          deficit_q <= '0;
        end else begin
          deficit_q <= plan_deficit_q;
        end
      end

      // Data word
      if (word == WORD_DATA) begin
        first_pending_q <= 1'b0;
      end
      if (word == WORD_DATA && (kind_q == KIND_VERIFY || kind_q == KIND_RESPOND)) begin
        verify_word_q <= verify_word_q + 2'd1;
      end

      // End of the data
      if (consume_end) begin
        end_position_q <= head_position[4:0];
        end_tpos_q <= head_tpos[4:0];
        end_error_q <= head_error;
        end_check_q <= head_error ? 4'b0000 : class_check;
        phase_q <= term_now ? PHASE_IDLE : PHASE_TAIL;
      end

      if (word == WORD_CUT || word == WORD_ABORT || (word == WORD_TAIL && !hi_in_tail)) begin
        phase_q <= PHASE_IDLE;
      end

      // Plan of the next start after this /T/
      if (word == WORD_CUT || word == WORD_TAIL || word == WORD_ABORT || term_now) begin
        if (!hi_in_tail) begin
          plan_q <= plan_t'(plan_next[4:3]);
          plan_deficit_q <= plan_next[2:0];
          idle_done_q <= 1'b0;
        end
      end
    end
  end

  // SHADOW LOAD
  // The shadow loads at the edge that closes an SMD-S frame, because the next start can be issued
  // in the very next cycle, and never at the edge that opens one.
  logic smd_opening;
  logic smd_closing;

  assign smd_opening = issue && starting && next_kind_q == KIND_PRE && !next_continue_q && active_q;
  assign smd_closing = tx_abort || pre_abandon
                    || (issue && ((consume_end && data_kind == KIND_PRE) || (word == WORD_ABORT && kind_q == KIND_PRE)));
  assign active_load = smd_closing || !((pre_open_q && pre_smd_q) || smd_opening);

  // PREEMPTABLE FRAME UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      pre_open_q <= 1'b0;
      pre_smd_q <= 1'b0;
      pre_cut_q <= 1'b0;
      pre_index_q <= '0;
      smd_index_q <= '0;
      frag_count_q <= '0;
      sent_q <= '0;
      cut_q <= 1'b0;
    end else begin
      if (cut_next) begin
        cut_q <= 1'b1;
      end
      if (issue) begin
        if (starting && next_kind_q == KIND_PRE) begin
          sent_q <= (word == WORD_START_LO) ? 3'd1 : 3'd0;
          pre_cut_q <= 1'b0;
          if (next_continue_q) begin
            frag_count_q <= frag_count_q + 2'd1;
          end else begin
            pre_open_q <= 1'b1;
            pre_smd_q <= active_q;
            pre_index_q <= smd_index_q;
            frag_count_q <= '0;
            if (active_q) begin
              smd_index_q <= smd_index_q + 2'd1;
            end
          end
        end
        if (word == WORD_DATA && kind_q == KIND_PRE && sent_q != 3'd4) begin
          sent_q <= sent_q + 3'd1;
        end
        if (consume_end && data_kind == KIND_PRE) begin
          pre_open_q <= 1'b0;
        end
        if (word == WORD_CUT) begin
          cut_q <= 1'b0;
          pre_cut_q <= 1'b1;
        end
        if (word == WORD_ABORT && kind_q == KIND_PRE) begin
          pre_open_q <= 1'b0;
        end
      end
      if (pre_abandon || pre_line_close) begin
        pre_open_q <= 1'b0;
        pre_cut_q <= 1'b0;
      end
    end
  end

  // LINE ENDS
  // A frame whose packet the output's safety net ended is closed once it is cut, and the rest of
  // its input frame is dropped, so none of its continuations goes out. When a start word is
  // queued, the source has already left that frame, and the frame open at the input is the new
  // one, which is kept.
  always_ff @(posedge clk) begin
    if (!rst_n || tx_abort) begin
      pre_ended_q <= 1'b0;
    end else begin
      pre_ended_q <= pre_open_q && (pre_ended_q || (pre_smd_q && line_cut[pre_index_q]));
    end
  end

  assign pre_line_close = pre_open_q && pre_cut_q && pre_ended_q;
  assign pre_line_discard = pre_line_close && pre_in_frame_q && !pre_has_end && !pre_has_start
                          && !(pre_take && (pre_in_start || pre_in_end));

  // EXPRESS CUT BOUND
  // 1 while a waiting express frame goes before any other packet: the line is between
  // packets, or an open preemptable frame may be cut now or has been cut.
  logic other_start;

  assign other_start = issue && starting && next_kind_q != KIND_EXP;
  assign express_cut_allowed = ((phase_q == PHASE_IDLE || phase_q == PHASE_TAIL) && !other_start)
                            || (phase_q == PHASE_DATA && kind_q == KIND_PRE && (cut_q || (pre_smd_q && cut_allow)));

  // COUNTER EVENTS
  logic [2:0] discard_pending_q;
  logic [2:0] discard_total;
  logic       exp_abort_loss;
  logic       pre_abort_loss;

  assign exp_abort_loss = tx_abort && !tx_abort_q && (exp_count_q != 3'd0 || exp_in_frame_q || (phase_q != PHASE_IDLE && kind_q == KIND_EXP));
  assign pre_abort_loss = tx_abort && !tx_abort_q && (pre_count_q != 3'd0 || pre_in_frame_q || pre_open_q);
  // A preempted frame whose stream starts a new frame instead of going on is discarded too
  assign discard_total = discard_pending_q + 3'(exp_run_start || exp_abort_loss) + 3'(pre_run_start || pre_abort_loss) + 3'(pre_abandon);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_pending_q <= '0;
      stat_tx_discard <= 1'b0;
    end else begin
      stat_tx_discard <= discard_total != 3'd0;
      if (discard_total != 3'd0 && discard_total != 3'd7) begin
        discard_pending_q <= discard_total - 3'd1;
      end else begin
        discard_pending_q <= discard_total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_tx_exp_frame <= 1'b0;
      stat_tx_pre_frame <= 1'b0;
      stat_tx_fragment <= 1'b0;
      stat_tx_hold <= 1'b0;
      verify_start <= 1'b0;
      respond_start <= 1'b0;
      verify_sent <= 1'b0;
    end else begin
      stat_tx_exp_frame <= issue && consume_end && !head_error && data_kind == KIND_EXP;
      stat_tx_pre_frame <= issue && consume_end && !head_error && data_kind == KIND_PRE;
      stat_tx_fragment <= issue && starting && next_kind_q == KIND_PRE && next_continue_q;
      stat_tx_hold <= hold_req && !hold_q && active_q;
      verify_start <= issue && starting && next_kind_q == KIND_VERIFY;
      respond_start <= issue && starting && next_kind_q == KIND_RESPOND;
      verify_sent <= issue && word == WORD_TAIL && kind_q == KIND_VERIFY;
    end
  end

  assign stat_pre_active = active_q;

endmodule
