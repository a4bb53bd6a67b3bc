// Full-rate register slice for one valid/ready stream, with every output from a flop.
module mms_stream_reg #(
  parameter int WIDTH = 136
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_payload,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_payload
);

  logic             ready_q;       // skid entry empty, 0 in reset and the cycle after
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_q;
  logic             out_valid_q;
  logic [WIDTH-1:0] out_q;

  logic             accept;
  logic             out_load;
  logic [WIDTH-1:0] out_next;

  assign accept = in_valid && ready_q;
  assign out_load = !out_valid_q || out_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      skid_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      ready_q <= 1'b1;
      skid_valid_q <= 1'b0;
      out_valid_q <= skid_valid_q || accept;
    end else begin
      ready_q <= !(skid_valid_q || accept);
      skid_valid_q <= skid_valid_q || accept;
    end
  end

  // PAYLOAD
  // The skid entry copies the input while it is empty, so out_ready only steers the output register.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      skid_q <= in_payload;
    end
  end

  assign out_next = skid_valid_q ? skid_q : in_payload;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_q <= out_next;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = out_valid_q;
  assign out_payload = out_q;

endmodule
