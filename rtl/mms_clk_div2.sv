// Divide-by-two of the core clock for the configuration clock, bypassed in scan.
module mms_clk_div2 (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_out,
  output logic phase
);

  // DIVIDER
  // run_q delays the start by one core cycle, so the first rising edge of clk_out
  // falls on the second core edge after reset release.
  logic run_q;
  logic div_q;
  logic div_next_n;

  always_ff @(posedge clk) begin
    run_q <= rst_n;
  end

  // The divider flop is a library cell, so that the skew schedule can name the same instance in
  // every build. Its QN output is the divided clock.
  assign div_next_n = !(rst_n && run_q && !div_q);

  DFFHQNx1_ASAP7_75t_R u_div_flop (
    .CLK (clk),
    .D   (div_next_n),
    .QN  (div_q)
  );

  // Phase marks the core cycle that ends on a rising edge of clk_out
  always_ff @(posedge clk) begin
    phase <= rst_n && (!run_q || div_q);
  end

  // CLOCK SELECT
  // The library has no 2:1 multiplexer, so an AND-OR cell selects the clock.
  // Constraints name its output pin for the generated clock.
  logic functional;

  assign functional = !test_mode;

  AO22x2_ASAP7_75t_R u_clk_mux (
    .A1 (test_mode),
    .A2 (clk),
    .B1 (functional),
    .B2 (div_q),
    .Y  (clk_out)
  );

endmodule
