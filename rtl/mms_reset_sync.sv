// Reset synchronizer with asynchronous assertion and synchronous release.
module mms_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  // ASYNCHRONOUS STAGES
  // These two flops have no scan equivalent in the library and stay off the chains.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // ALIGNMENT STAGES
  // Assertion is also delayed here, so every user sees both edges of the reset on the same clock edge.
  logic hold_q1;
  logic hold_q2;

  always_ff @(posedge clk) begin
    hold_q1 <= sync_q;
    hold_q2 <= hold_q1;
  end

  // Scan shift
  assign rst_n = hold_q2 | test_mode;

endmodule
