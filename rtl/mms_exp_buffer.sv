// Receive express elastic buffer, with the overflow cut and the express frame counter events.
module mms_exp_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // WRITE SIDE
  input  logic         wr_valid,
  input  logic         wr_abort,             // end an open frame with error
  input  logic [127:0] wr_data,
  input  logic [4:0]   wr_bytes,
  input  logic         wr_start,
  input  logic         wr_end,
  input  logic         wr_error,
  input  logic         wr_await,             // end word that waits for its check

  // CHECK RESULT OF THE WAITING END WORD
  input  logic         verdict_valid,
  input  logic         verdict_bad,

  // READ SIDE
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_start,
  output logic         out_end,
  output logic [4:0]   out_bytes,
  output logic         out_error,

  // COUNTER EVENTS
  output logic         stat_frame,
  output logic         stat_error,
  output logic         stat_overflow
);

  import mms_pkg::*;

  localparam int WORDS = EXP_BUFFER_WORDS;
  localparam int PTR_BITS = $clog2(WORDS);

  typedef logic [PTR_BITS-1:0] pointer_t;

  // STORAGE
  logic [127:0] entry_data     [WORDS];
  logic [4:0]   entry_bytes    [WORDS];
  logic         entry_start    [WORDS];
  logic         entry_end      [WORDS];
  logic         entry_error    [WORDS];
  logic         entry_overflow [WORDS];

  pointer_t            wr_ptr_q;
  pointer_t            rd_ptr_q;
  logic [PTR_BITS:0]   used_q;
  logic                open_q;
  logic                drop_q;
  logic                await_q;
  pointer_t            await_ptr_q;

  // WRITE DECISION
  // A word that is not a frame's end is cut into an error end when only one entry is free.
  logic write;
  logic write_end;
  logic write_error;
  logic write_overflow;
  logic write_await;
  logic discard_whole;
  logic read;
  logic full;
  logic last_free;

  // The last free entry counts the word that leaves in the same cycle
  assign full      = used_q == (PTR_BITS+1)'(WORDS);
  assign last_free = full || ((used_q == (PTR_BITS+1)'(WORDS - 1)) && !read);

  always_comb begin
    write          = 1'b0;
    write_end      = wr_end;
    write_error    = wr_error;
    write_overflow = 1'b0;
    write_await    = 1'b0;
    discard_whole  = 1'b0;
    if (wr_abort) begin
      write       = open_q && !drop_q;
      write_end   = 1'b1;
      write_error = 1'b1;
    end else if (wr_valid && !drop_q) begin
      if (wr_start && full) begin
        discard_whole = 1'b1;
      end else if (!wr_end && last_free) begin
        write          = 1'b1;
        write_end      = 1'b1;
        write_error    = 1'b1;
        write_overflow = 1'b1;
      end else begin
        write       = 1'b1;
        write_await = wr_await;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      drop_q <= 1'b0;
    end else if (wr_abort) begin
      open_q <= 1'b0;
      drop_q <= 1'b0;
    end else if (wr_valid) begin
      if (drop_q) begin
        drop_q <= !wr_end;
      end else if (discard_whole || write_overflow) begin
        open_q <= 1'b0;
        drop_q <= !wr_end;
      end else begin
        open_q <= !wr_end;
      end
    end
  end

  // Each entry has its own clock gate, so an entry holds its data without a feedback multiplexer
  for (genvar row = 0; row < WORDS; row++) begin : g_entry
    logic         row_clk;
    logic [127:0] data_q;
    logic [4:0]   bytes_q;
    logic         start_q;
    logic         end_q;
    logic         overflow_q;

    mms_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (wr_ptr_q == pointer_t'(row))),
      .test_enable (test_mode),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data_q     <= wr_abort ? 128'd0 : wr_data;
      bytes_q    <= wr_abort ? 5'd16 : wr_bytes;
      start_q    <= wr_start && !wr_abort;
      end_q      <= write_end;
      overflow_q <= write_overflow;
    end

    assign entry_data[row]     = data_q;
    assign entry_bytes[row]    = bytes_q;
    assign entry_start[row]    = start_q;
    assign entry_end[row]      = end_q;
    assign entry_overflow[row] = overflow_q;
  end

  // The check result lands on the waiting end word, which holds the head until then
  always_ff @(posedge clk) begin
    if (write) begin
      entry_error[wr_ptr_q] <= write_error;
    end
    if (verdict_valid && await_q && verdict_bad) begin
      entry_error[await_ptr_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      await_q <= 1'b0;
    end else if (write_await) begin
      await_q <= 1'b1;
    end else if (verdict_valid) begin
      await_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_await) begin
      await_ptr_q <= wr_ptr_q;
    end
  end

  // POINTERS
  assign out_valid = (used_q != '0) && !(await_q && (await_ptr_q == rd_ptr_q));
  assign read      = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      used_q   <= '0;
    end else begin
      if (write) begin
        wr_ptr_q <= wr_ptr_q + 1'b1;
      end
      if (read) begin
        rd_ptr_q <= rd_ptr_q + 1'b1;
      end
      if (write && !read) begin
        used_q <= used_q + 1'b1;
      end else if (read && !write) begin
        used_q <= used_q - 1'b1;
      end
    end
  end

  // An open frame always leaves an entry for its end, so a write never meets a full buffer
  assert property (@(posedge clk) disable iff (!rst_n) !(write && (used_q == (PTR_BITS+1)'(WORDS))));

  // READ SIDE
  assign out_data  = entry_data[rd_ptr_q];
  // Entries have no reset, so the flags are held at 0 while nothing is offered
  assign out_bytes = entry_bytes[rd_ptr_q] & {5{out_valid}};
  assign out_start = entry_start[rd_ptr_q] && out_valid;
  assign out_end   = entry_end[rd_ptr_q] && out_valid;
  assign out_error = entry_error[rd_ptr_q] && out_valid;

  // COUNTER EVENTS
  // Events are taken a cycle after the read from the entry just read, which no write reaches that soon.
  // A discarded frame and the end of a cut frame can meet in one cycle, so one of them waits.
  logic       read_q;
  pointer_t   read_ptr_q;
  logic       discard_q;
  logic       read_end;
  logic       read_overflow;
  logic [1:0] overflow_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q    <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      read_q    <= read;
      discard_q <= discard_whole;
    end
  end

  always_ff @(posedge clk) begin
    read_ptr_q <= rd_ptr_q;
  end

  assign read_end      = read_q && entry_end[read_ptr_q];
  assign read_overflow = read_end && entry_overflow[read_ptr_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_frame      <= 1'b0;
      stat_error      <= 1'b0;
      stat_overflow   <= 1'b0;
      overflow_wait_q <= 2'd0;
    end else begin
      stat_frame    <= read_end && !entry_error[read_ptr_q];
      stat_error    <= read_end && entry_error[read_ptr_q] && !entry_overflow[read_ptr_q];
      stat_overflow <= read_overflow || discard_q || (overflow_wait_q != 2'd0);
      if (read_overflow && discard_q) begin
        overflow_wait_q <= overflow_wait_q + 2'd1;
      end else if (!read_overflow && !discard_q && (overflow_wait_q != 2'd0)) begin
        overflow_wait_q <= overflow_wait_q - 2'd1;
      end
    end
  end

endmodule
