// Clock-crossing FIFO with Gray-coded pointers and flop storage.
module mms_cdc_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 146
) (
  input  logic                       test_mode,

  // WRITE SIDE
  input  logic                       wr_clk,
  input  logic                       wr_rst_n,
  input  logic                       wr_en,
  input  logic [WIDTH-1:0]           wr_data,
  output logic                       wr_full,
  output logic [$clog2(DEPTH+1)-1:0] wr_used,

  // READ SIDE
  input  logic                       rd_clk,
  input  logic                       rd_rst_n,
  input  logic                       rd_en,
  output logic [WIDTH-1:0]           rd_data,
  output logic                       rd_empty
);

  // POINTER CODING
  // Pointers count over 2*DEPTH values. For a DEPTH that is not a power of two the codes
  // are taken from the middle of the Gray code space, so the wrap still changes one bit.
  localparam int COUNT     = 2 * DEPTH;
  localparam int PTR_BITS  = $clog2(COUNT);
  localparam int SPAN      = 1 << PTR_BITS;
  localparam int OFFSET    = (SPAN - COUNT) / 2;
  localparam int USED_BITS = $clog2(DEPTH + 1);

  typedef logic [PTR_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t pointer);
    pointer_t code;
    code = pointer + pointer_t'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t code;
    for (int i = 0; i < PTR_BITS; i++) begin
      code[i] = ^(gray >> i);
    end
    return code - pointer_t'(OFFSET);
  endfunction

  function automatic pointer_t increment(input pointer_t pointer);
    return (pointer == pointer_t'(COUNT - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // The read pointer that makes the FIFO full, DEPTH behind the write pointer
  function automatic pointer_t full_point(input pointer_t pointer);
    return (pointer >= pointer_t'(DEPTH)) ? pointer - pointer_t'(DEPTH) : pointer + pointer_t'(DEPTH);
  endfunction

  // WRITE POINTER
  pointer_t         wr_ptr_q;
  pointer_t         wr_gray_q;
  pointer_t         wr_full_gray_q;
  logic [DEPTH-1:0] wr_row_q;
  pointer_t         rd_gray_sync;
  pointer_t         rd_gray_q;      // read side register
  logic             wr_push;
  pointer_t         wr_ptr_next;

  mms_sync2 #(.WIDTH(PTR_BITS)) u_sync_rd_ptr (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  // Full compares the synchronized read code with a precomputed code of the write
  // pointer minus DEPTH, which is the binary-difference test without a subtractor.
  // Full and empty stay asserted in reset, so neither side takes a transfer then.
  assign wr_full = !wr_rst_n || (rd_gray_sync == wr_full_gray_q);
  assign wr_push = wr_en && !wr_full;
  assign wr_ptr_next = increment(wr_ptr_q);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr_q       <= '0;
      wr_gray_q      <= to_gray('0);
      wr_full_gray_q <= to_gray(pointer_t'(DEPTH));
      wr_row_q       <= DEPTH'(1);
    end else if (wr_push) begin
      wr_ptr_q       <= wr_ptr_next;
      wr_gray_q      <= to_gray(wr_ptr_next);
      wr_full_gray_q <= to_gray(full_point(wr_ptr_next));
      wr_row_q       <= {wr_row_q[DEPTH-2:0], wr_row_q[DEPTH-1]};
    end
  end

  // Entries in use
  logic [PTR_BITS:0] wr_difference;

  assign wr_difference = {1'b0, wr_ptr_q} - {1'b0, from_gray(rd_gray_sync)};

  always_comb begin
    if (wr_difference[PTR_BITS]) begin
      wr_used = USED_BITS'(wr_difference + (PTR_BITS + 1)'(COUNT));
    end else begin
      wr_used = USED_BITS'(wr_difference);
    end
  end

  // STORAGE
  // Each row has its own clock gate, so a row holds its data without a feedback multiplexer.
  logic [WIDTH-1:0] row_data [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] data_q;

    mms_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_push && wr_row_q[row]),
      .test_enable (test_mode),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data_q <= wr_data;
    end

    assign row_data[row] = data_q;
  end

  // READ POINTER
  pointer_t         rd_ptr_q;
  logic [DEPTH-1:0] rd_row_q;
  pointer_t         wr_gray_sync;
  logic             rd_pop;
  pointer_t         rd_ptr_next;

  mms_sync2 #(.WIDTH(PTR_BITS)) u_sync_wr_ptr (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  assign rd_empty = !rd_rst_n || (wr_gray_sync == rd_gray_q);
  assign rd_pop = rd_en && !rd_empty;
  assign rd_ptr_next = increment(rd_ptr_q);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr_q  <= '0;
      rd_gray_q <= to_gray('0);
      rd_row_q  <= DEPTH'(1);
    end else if (rd_pop) begin
      rd_ptr_q  <= rd_ptr_next;
      rd_gray_q <= to_gray(rd_ptr_next);
      rd_row_q  <= {rd_row_q[DEPTH-2:0], rd_row_q[DEPTH-1]};
    end
  end

  // Head entry
  always_comb begin
    rd_data = '0;
    for (int row = 0; row < DEPTH; row++) begin
      rd_data = rd_data | ({WIDTH{rd_row_q[row]}} & row_data[row]);
    end
  end

endmodule
