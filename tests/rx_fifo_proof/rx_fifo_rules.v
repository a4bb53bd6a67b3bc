// Clock and reset rules of the receive FIFO's pins, and the miter against the read-pointer mutant.
module rx_fifo_rules #(
  parameter POWER_UP   = 4,   // receive edges in reset at power-up
  parameter MIN_LOW    = 4,   // receive edges inside every later low pulse of a reset pin
  parameter CLOCK_RULE = 1,
  parameter FILL_CHECK = 1
) (
  input rx_clk,
  input core_clk,
  input rx_rst_n,
  input core_rst_n,
  input wr_en,
  input wr_data
);

  // FIFO AND RESETS
  localparam PTR_BITS = 4;    // pointers of the partition's depth of 6

  wire                wr_full;
  wire                wr_rst_n;
  wire [PTR_BITS-1:0] rd_gray_sync;
  wire [PTR_BITS-1:0] wr_full_gray_q;
  wire [PTR_BITS-1:0] wr_gray_q;

  rx_fifo_proof u_proof (
    .rx_clk         (rx_clk),
    .core_clk       (core_clk),
    .rx_rst_n       (rx_rst_n),
    .core_rst_n     (core_rst_n),
    .wr_en          (wr_en),
    .wr_data        (wr_data),
    .wr_full        (wr_full),
    .wr_rst_n       (wr_rst_n),
    .rd_gray_sync   (rd_gray_sync),
    .wr_full_gray_q (wr_full_gray_q),
    .wr_gray_q      (wr_gray_q)
  );

  // CLOCK EDGES
  // A flop of the design takes its input of the step before a step in which its clock is 1
  // after 0, so that step is the edge.
  reg rx_prev = 1'b0;
  reg core_prev = 1'b0;

  always @($global_clock) begin
    rx_prev <= rx_clk;
    core_prev <= core_clk;
  end

  wire rx_edge = rx_clk && !rx_prev;
  wire core_edge = core_clk && !core_prev;

  initial assume (!rx_clk && !core_clk);

  // CLOCK RULE
  // The receive period (1.28 ns, -100 ppm at most) is longer than the core period (0.8 ns), so
  // every interval between two receive edges holds a core edge that falls on neither of them.
  reg core_between;

  always @($global_clock) begin
    if (rx_edge) core_between <= 1'b0;
    else if (core_edge) core_between <= 1'b1;
  end

  always @* if (CLOCK_RULE && rx_edge) assume (core_between);

  // RESET RULES
  // Both pins are low from power-up for POWER_UP receive edges. A low pulse of 5 receive cycles
  // or more holds at least 4 receive edges at -100 ppm.
  reg [4:0] start = 5'd0;
  reg       rx_rst_prev = 1'b0;
  reg       core_rst_prev = 1'b0;
  reg [4:0] rx_low = 5'd0;
  reg [4:0] core_low = 5'd0;

  always @($global_clock) begin
    if (rx_edge && start != POWER_UP) start <= start + 5'd1;
    rx_rst_prev <= rx_rst_n;
    core_rst_prev <= core_rst_n;
    if (rx_rst_n) rx_low <= 5'd0;
    else if (rx_edge && rx_low != MIN_LOW) rx_low <= rx_low + 5'd1;
    if (core_rst_n) core_low <= 5'd0;
    else if (rx_edge && core_low != MIN_LOW) core_low <= core_low + 5'd1;
  end

  wire armed = (start == POWER_UP);

  always @* begin
    if (!armed) assume (!rx_rst_n && !core_rst_n);
    if (armed && !rx_rst_prev && rx_low != MIN_LOW) assume (!rx_rst_n);
    if (armed && !core_rst_prev && core_low != MIN_LOW) assume (!core_rst_n);
  end

  // MITER
  // The mutant inverts bit 0 of the synchronized read code, which reaches the pins only through
  // the full flag of the write side.
  wire [PTR_BITS-1:0] mutant_gray = {rd_gray_sync[PTR_BITS-1:1], !rd_gray_sync[0]};
  wire                mutant_full = !wr_rst_n || (mutant_gray == wr_full_gray_q);

  always @* if (armed) assert (wr_full == mutant_full);

  // FILL SEEN BY THE WRITE SIDE
  // The mutant's full flag differs only at 5 or more entries, and the write side never sees
  // more than 4. The covers show that writes do pile up to that level under the rules.
  function [PTR_BITS-1:0] binary(input [PTR_BITS-1:0] gray);
    integer i;
    begin
      for (i = 0; i < PTR_BITS; i = i + 1) binary[i] = ^(gray >> i);
    end
  endfunction

  // Codes are offset by 2 in the Gray space and pointers count to 11
  wire [PTR_BITS:0] difference = {1'b0, binary(wr_gray_q)} - {1'b0, binary(rd_gray_sync)};
  wire [PTR_BITS:0] seen_fill = difference[PTR_BITS] ? difference + 5'd12 : difference;

  always @* if (FILL_CHECK && armed && wr_rst_n) assert (seen_fill <= 5'd4);

  // A pin that went low again after power-up and came back, so that the covers below reach
  // the FIFO at work after a later reset
  reg rx_up = 1'b0;
  reg core_up = 1'b0;
  reg rx_pulsed = 1'b0;
  reg core_pulsed = 1'b0;
  reg rx_back = 1'b0;
  reg core_back = 1'b0;

  always @($global_clock) begin
    if (armed && rx_rst_n) rx_up <= 1'b1;
    if (armed && core_rst_n) core_up <= 1'b1;
    if (rx_up && !rx_rst_n) rx_pulsed <= 1'b1;
    if (core_up && !core_rst_n) core_pulsed <= 1'b1;
    if (rx_pulsed && rx_rst_n) rx_back <= 1'b1;
    if (core_pulsed && core_rst_n) core_back <= 1'b1;
  end

  always @* begin
    if (armed && wr_rst_n) cover (seen_fill == 5'd3);
    if (armed && wr_rst_n) cover (seen_fill == 5'd4);
    if (rx_back && rx_rst_n && wr_rst_n) cover (seen_fill == 5'd3);
    if (core_back && core_rst_n && wr_rst_n) cover (seen_fill == 5'd3);
  end

endmodule
