// Receive aligner and its mutant side by side on the same inputs.
`include "rx_align_state.svh"

module rx_align_pair #(
  parameter int PIN_BITS = 284
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rx_reset,
  input  logic                test_mode,
  input  logic                word_valid,
  input  logic [127:0]        word_data,
  input  logic [31:0]         word_next,
  input  logic [15:0]         word_rotate,
  input  logic [4:0]          word_bytes,
  input  logic                word_data_express,
  input  logic                word_data_preempt,
  input  logic                word_data_new,
  input  logic [3:0]          word_fill_old,
  input  logic [3:0]          word_fill_data,
  input  logic                word_end_express,
  input  logic                word_end_preempt,
  input  logic                word_end_verify,
  input  logic                word_end_respond,
  input  logic                word_end_bad,
  input  logic                word_end_zero60,
  input  logic [16:0]         word_check_at,
  input  logic                word_start_express,
  input  logic                word_start_first,
  input  logic                word_start_cont,
  input  logic                word_start_error,
  input  logic [1:0]          word_start_index,
  input  logic [1:0]          word_start_count,
  input  logic                exp_ready,

  // PINS OF BOTH COPIES
  output logic [PIN_BITS-1:0] original_pins,
  output logic [PIN_BITS-1:0] mutant_pins,

  // STATE OF BOTH COPIES
  output logic [`ALIGN_REGISTERS-1:0] state_match,
  output logic                original_open,
  output logic                original_resync,
  output logic                original_squash,
  output logic                mutant_open,
  output logic                mutant_resync,
  output logic                mutant_squash
);

  // ORIGINAL
  logic         o_exp_valid;
  logic [127:0] o_exp_data;
  logic         o_exp_start;
  logic         o_exp_end;
  logic [4:0]   o_exp_bytes;
  logic         o_exp_error;
  logic         o_frag_valid;
  logic [127:0] o_frag_data;
  logic         o_frag_start;
  logic         o_frag_end;
  logic [4:0]   o_frag_bytes;
  logic         o_frag_done;
  logic         o_frag_error;
  logic         o_verify_seen;
  logic         o_respond_seen;
  logic [6:0]   o_stat;

  mms_rx_align u_original (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .rx_reset               (rx_reset),
    .test_mode              (test_mode),
    .word_valid             (word_valid),
    .word_data              (word_data),
    .word_next              (word_next),
    .word_rotate            (word_rotate),
    .word_bytes             (word_bytes),
    .word_data_express      (word_data_express),
    .word_data_preempt      (word_data_preempt),
    .word_data_new          (word_data_new),
    .word_fill_old          (word_fill_old),
    .word_fill_data         (word_fill_data),
    .word_end_express       (word_end_express),
    .word_end_preempt       (word_end_preempt),
    .word_end_verify        (word_end_verify),
    .word_end_respond       (word_end_respond),
    .word_end_bad           (word_end_bad),
    .word_end_zero60        (word_end_zero60),
    .word_check_at          (word_check_at),
    .word_start_express     (word_start_express),
    .word_start_first       (word_start_first),
    .word_start_cont        (word_start_cont),
    .word_start_error       (word_start_error),
    .word_start_index       (word_start_index),
    .word_start_count       (word_start_count),
    .exp_valid              (o_exp_valid),
    .exp_ready              (exp_ready),
    .exp_data               (o_exp_data),
    .exp_start              (o_exp_start),
    .exp_end                (o_exp_end),
    .exp_bytes              (o_exp_bytes),
    .exp_error              (o_exp_error),
    .frag_valid             (o_frag_valid),
    .frag_data              (o_frag_data),
    .frag_start             (o_frag_start),
    .frag_end               (o_frag_end),
    .frag_bytes             (o_frag_bytes),
    .frag_done              (o_frag_done),
    .frag_error             (o_frag_error),
    .verify_seen            (o_verify_seen),
    .respond_seen           (o_respond_seen),
    .stat_rx_exp_frame      (o_stat[0]),
    .stat_rx_exp_error      (o_stat[1]),
    .stat_rx_exp_overflow   (o_stat[2]),
    .stat_rx_fragment       (o_stat[3]),
    .stat_rx_smd_error      (o_stat[4]),
    .stat_rx_assembly_error (o_stat[5]),
    .stat_rx_pre_fcs_error  (o_stat[6])
  );

  assign original_pins = {o_exp_valid, o_exp_data, o_exp_start, o_exp_end, o_exp_bytes, o_exp_error,
                          o_frag_valid, o_frag_data, o_frag_start, o_frag_end, o_frag_bytes, o_frag_done,
                          o_frag_error, o_verify_seen, o_respond_seen, o_stat};

  assign original_open   = u_original.frame_open_q;
  assign original_resync = u_original.resync_q;
  assign original_squash = u_original.squash_q;

  // MUTANT
  logic         m_exp_valid;
  logic [127:0] m_exp_data;
  logic         m_exp_start;
  logic         m_exp_end;
  logic [4:0]   m_exp_bytes;
  logic         m_exp_error;
  logic         m_frag_valid;
  logic [127:0] m_frag_data;
  logic         m_frag_start;
  logic         m_frag_end;
  logic [4:0]   m_frag_bytes;
  logic         m_frag_done;
  logic         m_frag_error;
  logic         m_verify_seen;
  logic         m_respond_seen;
  logic [6:0]   m_stat;

  mms_rx_align_mutant u_mutant (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .rx_reset               (rx_reset),
    .test_mode              (test_mode),
    .word_valid             (word_valid),
    .word_data              (word_data),
    .word_next              (word_next),
    .word_rotate            (word_rotate),
    .word_bytes             (word_bytes),
    .word_data_express      (word_data_express),
    .word_data_preempt      (word_data_preempt),
    .word_data_new          (word_data_new),
    .word_fill_old          (word_fill_old),
    .word_fill_data         (word_fill_data),
    .word_end_express       (word_end_express),
    .word_end_preempt       (word_end_preempt),
    .word_end_verify        (word_end_verify),
    .word_end_respond       (word_end_respond),
    .word_end_bad           (word_end_bad),
    .word_end_zero60        (word_end_zero60),
    .word_check_at          (word_check_at),
    .word_start_express     (word_start_express),
    .word_start_first       (word_start_first),
    .word_start_cont        (word_start_cont),
    .word_start_error       (word_start_error),
    .word_start_index       (word_start_index),
    .word_start_count       (word_start_count),
    .exp_valid              (m_exp_valid),
    .exp_ready              (exp_ready),
    .exp_data               (m_exp_data),
    .exp_start              (m_exp_start),
    .exp_end                (m_exp_end),
    .exp_bytes              (m_exp_bytes),
    .exp_error              (m_exp_error),
    .frag_valid             (m_frag_valid),
    .frag_data              (m_frag_data),
    .frag_start             (m_frag_start),
    .frag_end               (m_frag_end),
    .frag_bytes             (m_frag_bytes),
    .frag_done              (m_frag_done),
    .frag_error             (m_frag_error),
    .verify_seen            (m_verify_seen),
    .respond_seen           (m_respond_seen),
    .stat_rx_exp_frame      (m_stat[0]),
    .stat_rx_exp_error      (m_stat[1]),
    .stat_rx_exp_overflow   (m_stat[2]),
    .stat_rx_fragment       (m_stat[3]),
    .stat_rx_smd_error      (m_stat[4]),
    .stat_rx_assembly_error (m_stat[5]),
    .stat_rx_pre_fcs_error  (m_stat[6])
  );

  assign mutant_pins = {m_exp_valid, m_exp_data, m_exp_start, m_exp_end, m_exp_bytes, m_exp_error,
                        m_frag_valid, m_frag_data, m_frag_start, m_frag_end, m_frag_bytes, m_frag_done,
                        m_frag_error, m_verify_seen, m_respond_seen, m_stat};

  assign mutant_open   = u_mutant.frame_open_q;
  assign mutant_resync = u_mutant.resync_q;
  assign mutant_squash = u_mutant.squash_q;

  // EVERY REGISTER BUT SQUASH_Q
  // The list is made from the RTL's netlist at run time, so a register added later is compared too.
  assign state_match = `ALIGN_MATCH(u_original, u_mutant);

endmodule
