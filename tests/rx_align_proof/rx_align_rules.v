// Power-up and reset rules of the receive aligner pair, and the miter against the mutant.
`include "rx_align_state.svh"

module rx_align_rules #(
  parameter INVARIANTS   = 1,
  parameter SQUASH_EQUAL = 0
) (
  input         clk,
  input         rst_n,
  input         rx_reset,
  input         test_mode,
  input         word_valid,
  input [127:0] word_data,
  input [31:0]  word_next,
  input [15:0]  word_rotate,
  input [4:0]   word_bytes,
  input         word_data_express,
  input         word_data_preempt,
  input         word_data_new,
  input [3:0]   word_fill_old,
  input [3:0]   word_fill_data,
  input         word_end_express,
  input         word_end_preempt,
  input         word_end_verify,
  input         word_end_respond,
  input         word_end_bad,
  input         word_end_zero60,
  input [16:0]  word_check_at,
  input         word_start_express,
  input         word_start_first,
  input         word_start_cont,
  input         word_start_error,
  input [1:0]   word_start_index,
  input [1:0]   word_start_count,
  input         exp_ready
);

  // BOTH COPIES
  localparam PIN_BITS = 284;

  wire [PIN_BITS-1:0] original_pins;
  wire [PIN_BITS-1:0] mutant_pins;
  wire [`ALIGN_REGISTERS-1:0] state_match;
  wire                original_open;
  wire                original_resync;
  wire                original_squash;
  wire                mutant_open;
  wire                mutant_resync;
  wire                mutant_squash;

  rx_align_pair u_pair (
    .clk                (clk),
    .rst_n              (rst_n),
    .rx_reset           (rx_reset),
    .test_mode          (test_mode),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_next          (word_next),
    .word_rotate        (word_rotate),
    .word_bytes         (word_bytes),
    .word_data_express  (word_data_express),
    .word_data_preempt  (word_data_preempt),
    .word_data_new      (word_data_new),
    .word_fill_old      (word_fill_old),
    .word_fill_data     (word_fill_data),
    .word_end_express   (word_end_express),
    .word_end_preempt   (word_end_preempt),
    .word_end_verify    (word_end_verify),
    .word_end_respond   (word_end_respond),
    .word_end_bad       (word_end_bad),
    .word_end_zero60    (word_end_zero60),
    .word_check_at      (word_check_at),
    .word_start_express (word_start_express),
    .word_start_first   (word_start_first),
    .word_start_cont    (word_start_cont),
    .word_start_error   (word_start_error),
    .word_start_index   (word_start_index),
    .word_start_count   (word_start_count),
    .exp_ready          (exp_ready),
    .original_pins      (original_pins),
    .mutant_pins        (mutant_pins),
    .state_match        (state_match),
    .original_open      (original_open),
    .original_resync    (original_resync),
    .original_squash    (original_squash),
    .mutant_open        (mutant_open),
    .mutant_resync      (mutant_resync),
    .mutant_squash      (mutant_squash)
  );

  // POWER-UP
  // Both copies stand for one chip, so every register powers up with the same contents in both,
  // whatever those are.
  initial assume (state_match == {`ALIGN_REGISTERS{1'b1}});
  initial assume (original_squash == mutant_squash);

  // RESET
  // The reset is low in the first cycle. After it the reset and every other input are free.
  reg armed = 1'b0;

  always @(posedge clk) armed <= 1'b1;

  always @* if (!armed) assume (!rst_n);

  // MITER
  always @* assert (original_pins == mutant_pins);

  // Only to show that the mutant does change the copy's own state
  always @* if (SQUASH_EQUAL) assert (original_squash == mutant_squash);

  // INVARIANTS
  // Every register but squash_q is equal in both copies, and so is squash_q in the first cycle.
  // From then on neither squash_q nor resync_q is set in a copy while a frame is open, so
  // squash_q never reaches the frame's words.
  genvar register;

  for (register = 0; register < `ALIGN_REGISTERS; register = register + 1) begin : g_register
    always @* if (INVARIANTS) assert (state_match[register]);
  end

  always @* begin
    if (INVARIANTS && !armed) begin
      assert (original_squash == mutant_squash);
    end
    if (INVARIANTS && armed) begin
      assert (!(original_open && original_squash));
      assert (!(mutant_open && mutant_squash));
      assert (!(original_open && original_resync));
      assert (!(mutant_open && mutant_resync));
    end
  end

endmodule
