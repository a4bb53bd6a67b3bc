// Reassembly buffer of one port: holds each preemptable frame until its verdict, then streams it out.
module mms_reasm (
  input  logic         clk,
  input  logic         rst_n,

  // FROM THE PARTITION
  input  logic         frag_valid,
  input  logic [127:0] frag_data,
  input  logic         frag_start,
  input  logic         frag_end,
  input  logic [4:0]   frag_bytes,
  input  logic         frag_done,
  input  logic         frag_error,

  // TO THE STREAM REGISTER SLICE
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_start,
  output logic         out_end,
  output logic [4:0]   out_bytes,
  output logic         out_error,

  // COUNTER EVENTS
  output logic         stat_frame,
  output logic         stat_drop,
  output logic         stat_oversize
);

  import mms_pkg::*;

  localparam int ELASTIC_WORDS = 3;
  localparam logic [10:0] FRAME_LIMIT = 11'(MAX_FRAME_BYTES);

  // OPEN FRAME
  logic [9:0]   write_ptr;          // next free word, bit 9 is the wrap bit
  logic [9:0]   frame_start;
  logic [10:0]  frame_bytes;
  logic         frame_open;
  logic         frame_dropped;
  logic         frame_truncated;

  // WRITE QUEUE
  logic [1:0]   queue_valid;
  logic [8:0]   queue_addr [2];
  logic [127:0] queue_data [2];

  // COMMIT QUEUE
  logic [2:0]   commit_valid;
  logic [8:0]   commit_start [3];
  logic [10:0]  commit_bytes [3];
  logic         commit_error [3];
  logic [1:0]   commit_wait [3];   // queue writes still due before the frame is whole in the banks

  // DESCRIPTOR RING
  logic [6:0]   desc_used;         // commit queue, ring and fetch in flight
  logic [6:0]   store_count;
  logic [5:0]   store_wr;
  logic [5:0]   store_rd;
  logic         fetch_valid;
  logic [20:0]  desc_rdata;

  // NEXT AND CURRENT FRAME
  logic         next_valid;
  logic [8:0]   next_start;
  logic [10:0]  next_bytes;
  logic         next_error;
  logic         cur_valid;
  logic [6:0]   cur_words;         // words left to read
  logic [4:0]   cur_last_bytes;
  logic         cur_first;
  logic         cur_error;
  logic [9:0]   free_ptr;          // next word to read

  // READ PIPELINE
  logic         macro_valid;
  logic         macro_bank;        // bank select, registered with the macro's address
  logic         macro_first;
  logic         macro_last;
  logic [4:0]   macro_bytes;
  logic         macro_error;
  logic [127:0] bank_rdata [2];
  logic         out_reg_valid;
  logic [127:0] out_reg_data;
  logic         out_reg_first;
  logic         out_reg_last;
  logic [4:0]   out_reg_bytes;
  logic         out_reg_error;
  logic [1:0]   elastic_count;
  logic [1:0]   elastic_rd;
  logic [1:0]   elastic_wr;
  logic [127:0] elastic_data [ELASTIC_WORDS];
  logic         elastic_first [ELASTIC_WORDS];
  logic         elastic_last [ELASTIC_WORDS];
  logic [4:0]   elastic_bytes [ELASTIC_WORDS];
  logic         elastic_error [ELASTIC_WORDS];

  // INCOMING WORD
  logic         starting;
  logic [9:0]   entry_start;
  logic [10:0]  entry_bytes;
  logic         entry_dropped;
  logic         entry_truncated;
  logic         buffer_full;
  logic         desc_full;
  logic         at_limit;
  logic         word_fits;
  logic         drop_now;
  logic         truncate_now;
  logic         reject;
  logic         keep;
  logic         accept;
  logic         rollback;
  logic [10:0]  bytes_with;
  logic [10:0]  final_bytes;
  logic         final_truncated;
  logic [9:0]   write_ptr_next;

  assign starting        = frag_valid && frag_start;
  assign entry_start     = starting ? write_ptr : frame_start;
  assign entry_bytes     = starting ? 11'd0 : frame_bytes;
  assign entry_dropped   = starting ? 1'b0 : frame_dropped;
  assign entry_truncated = starting ? 1'b0 : frame_truncated;

  assign buffer_full = (write_ptr[8:0] == free_ptr[8:0]) && (write_ptr[9] != free_ptr[9]);
  assign desc_full   = desc_used[6];
  assign at_limit    = entry_bytes == FRAME_LIMIT;

  assign word_fits       = frag_valid && !entry_dropped && !at_limit;
  assign drop_now        = word_fits && buffer_full;
  assign truncate_now    = frag_valid && !entry_dropped && at_limit;
  assign reject          = frag_done && (frag_error || entry_dropped || drop_now || desc_full);
  assign keep            = word_fits && !buffer_full && !reject;
  assign accept          = frag_done && !reject;
  assign rollback        = drop_now || reject;
  assign bytes_with      = starting ? 11'(frag_bytes) : frame_bytes + 11'(frag_bytes);
  assign final_bytes     = keep ? bytes_with : entry_bytes;
  assign final_truncated = entry_truncated || truncate_now;

  always_comb begin
    if (rollback) begin
      write_ptr_next = entry_start;
    end else if (keep) begin
      write_ptr_next = write_ptr + 10'd1;
    end else begin
      write_ptr_next = write_ptr;
    end
  end

  // BANK ARBITRATION
  logic         read_room;         // fewer than three words in the output register, elastic stage and macro
  logic         issue_request;
  logic         issue_bank;
  logic         force_write;
  logic         conflict;
  logic         issue_go;
  logic         queue_go;
  logic         direct_go;
  logic         enqueue;
  logic         write_go;
  logic [8:0]   write_addr;
  logic [127:0] write_data;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];

  assign issue_request  = cur_valid && read_room;
  assign issue_bank     = free_ptr[0];
  assign force_write    = queue_valid[1];
  assign conflict       = queue_valid[0] && issue_request && (queue_addr[0][0] == issue_bank);
  assign issue_go       = issue_request && !(force_write && conflict);
  assign queue_go       = queue_valid[0] && (force_write || !conflict);

  // A word goes straight to its bank when the queue is empty and the bank is free, whether or not it
  // is kept, so the bank enables do not wait for the verdict logic. A word not kept lands on a free word.
  assign direct_go = frag_valid && !queue_valid[0] && !buffer_full && !(issue_request && (write_ptr[0] == issue_bank));
  assign enqueue   = keep && !direct_go;

  assign write_go   = queue_go || direct_go;
  assign write_addr = queue_valid[0] ? queue_addr[0] : write_ptr[8:0];
  assign write_data = queue_valid[0] ? queue_data[0] : frag_data;

  // The banks are held idle in reset because the macro model corrupts its whole array on an unknown
  // address with the enable high.
  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    logic read_here;
    logic write_here;

    assign read_here    = issue_go && (issue_bank == 1'(b));
    assign write_here   = write_go && (write_addr[0] == 1'(b));
    assign bank_ce[b]   = rst_n && (read_here || write_here);
    assign bank_we[b]   = write_here;
    assign bank_addr[b] = read_here ? free_ptr[8:1] : write_addr[8:1];
  end

  mms_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  mms_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  // DESCRIPTOR PORT
  logic        commit_go;
  logic        fetch_go;
  logic        desc_ce;
  logic [5:0]  desc_addr;
  logic [20:0] desc_wdata;

  assign commit_go  = commit_valid[0] && (commit_wait[0] == 2'd0);
  assign fetch_go   = !commit_go && (store_count != 7'd0) && !fetch_valid && !next_valid;
  assign desc_ce    = rst_n && (commit_go || fetch_go);
  assign desc_addr  = commit_go ? store_wr : store_rd;
  assign desc_wdata = {commit_error[0], commit_bytes[0], commit_start[0]};

  mms_sram_64x21 u_desc (
    .clk   (clk),
    .ce    (desc_ce),
    .we    (commit_go),
    .addr  (desc_addr),
    .wdata (desc_wdata),
    .rdata (desc_rdata)
  );

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr       <= '0;
      frame_start     <= '0;
      frame_bytes     <= '0;
      frame_open      <= 1'b0;
      frame_dropped   <= 1'b0;
      frame_truncated <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      if (frag_done) begin
        frame_start     <= write_ptr_next;
        frame_bytes     <= '0;
        frame_open      <= 1'b0;
        frame_dropped   <= 1'b0;
        frame_truncated <= 1'b0;
      end else if (frag_valid) begin
        frame_start     <= entry_start;
        frame_bytes     <= final_bytes;
        frame_open      <= 1'b1;
        frame_dropped   <= entry_dropped || drop_now;
        frame_truncated <= final_truncated;
      end
    end
  end

  // WRITE QUEUE
  logic queue_slot;
  logic [1:0] queue_after;

  assign queue_slot  = queue_valid[1] || (queue_valid[0] && !queue_go);
  assign queue_after = 2'(queue_valid[0]) + 2'(queue_valid[1]) - 2'(queue_go) + 2'(enqueue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      case (queue_after)
        2'd0:    queue_valid <= 2'b00;
        2'd1:    queue_valid <= 2'b01;
        default: queue_valid <= 2'b11;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_go) begin
      queue_addr[0] <= queue_addr[1];
      queue_data[0] <= queue_data[1];
    end
    if (enqueue) begin
      queue_addr[queue_slot] <= write_ptr[8:0];
      queue_data[queue_slot] <= frag_data;
    end
  end

  // COMMIT QUEUE
  logic [1:0] commit_count;
  logic [1:0] commit_slot;
  logic [1:0] wait_after [3];

  assign commit_count = 2'(commit_valid[0]) + 2'(commit_valid[1]) + 2'(commit_valid[2]);
  assign commit_slot  = commit_count - 2'(commit_go);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      wait_after[i] = (queue_go && commit_wait[i] != 2'd0) ? commit_wait[i] - 2'd1 : commit_wait[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        commit_wait[i] <= '0;
      end
    end else begin
      if (commit_go) begin
        commit_valid   <= {1'b0, commit_valid[2:1]};
        commit_wait[0] <= wait_after[1];
        commit_wait[1] <= wait_after[2];
      end else begin
        for (int i = 0; i < 3; i++) begin
          commit_wait[i] <= wait_after[i];
        end
      end
      if (accept) begin
        commit_valid[commit_slot] <= 1'b1;
        commit_wait[commit_slot]  <= queue_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_go) begin
      commit_start[0] <= commit_start[1];
      commit_bytes[0] <= commit_bytes[1];
      commit_error[0] <= commit_error[1];
      commit_start[1] <= commit_start[2];
      commit_bytes[1] <= commit_bytes[2];
      commit_error[1] <= commit_error[2];
    end
    if (accept) begin
      commit_start[commit_slot] <= entry_start[8:0];
      commit_bytes[commit_slot] <= final_bytes;
      commit_error[commit_slot] <= final_truncated;
    end
  end

  // DESCRIPTOR RING AND FETCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_used   <= '0;
      store_count <= '0;
      store_wr    <= '0;
      store_rd    <= '0;
      fetch_valid <= 1'b0;
    end else begin
      desc_used   <= desc_used + 7'(accept) - 7'(fetch_valid);
      store_count <= store_count + 7'(commit_go) - 7'(fetch_go);
      fetch_valid <= fetch_go;
      if (commit_go) begin
        store_wr <= store_wr + 6'd1;
      end
      if (fetch_go) begin
        store_rd <= store_rd + 6'd1;
      end
    end
  end

  // READER
  logic       last_read;
  logic       load_cur;
  logic [6:0] next_words;
  logic [4:0] next_last_bytes;

  assign last_read       = issue_go && (cur_words == 7'd1);
  assign load_cur        = (!cur_valid || last_read) && next_valid;
  assign next_words      = next_bytes[10:4] + 7'(next_bytes[3:0] != 4'd0);
  assign next_last_bytes = (next_bytes[3:0] == 4'd0) ? 5'd16 : {1'b0, next_bytes[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid     <= 1'b0;
      cur_valid      <= 1'b0;
      cur_words      <= '0;
      cur_last_bytes <= '0;
      cur_first      <= 1'b0;
      cur_error      <= 1'b0;
      free_ptr       <= '0;
    end else begin
      if (fetch_valid) begin
        next_valid <= 1'b1;
      end else if (load_cur) begin
        next_valid <= 1'b0;
      end
      if (load_cur) begin
        cur_valid      <= 1'b1;
        cur_words      <= next_words;
        cur_last_bytes <= next_last_bytes;
        cur_first      <= 1'b1;
        cur_error      <= next_error;
      end else if (issue_go) begin
        cur_valid <= !last_read;
        cur_words <= cur_words - 7'd1;
        cur_first <= 1'b0;
      end
      if (issue_go) begin
        free_ptr <= free_ptr + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      next_start <= desc_rdata[8:0];
      next_bytes <= desc_rdata[19:9];
      next_error <= desc_rdata[20];
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid   <= 1'b0;
      macro_first   <= 1'b0;
      macro_last    <= 1'b0;
      macro_bytes   <= '0;
      macro_error   <= 1'b0;
      out_reg_valid <= 1'b0;
      out_reg_first <= 1'b0;
      out_reg_last  <= 1'b0;
      out_reg_bytes <= '0;
      out_reg_error <= 1'b0;
    end else begin
      macro_valid   <= issue_go;
      macro_first   <= cur_first;
      macro_last    <= cur_words == 7'd1;
      macro_bytes   <= (cur_words == 7'd1) ? cur_last_bytes : 5'd16;
      macro_error   <= (cur_words == 7'd1) && cur_error;
      out_reg_valid <= macro_valid;
      out_reg_first <= macro_first;
      out_reg_last  <= macro_last;
      out_reg_bytes <= macro_bytes;
      out_reg_error <= macro_error;
    end
  end

  // The bank select has its own register beside the macro's address, so the mux select is settled
  // before the read data leaves the macro.
  always_ff @(posedge clk) begin
    macro_bank   <= issue_bank;
    out_reg_data <= macro_bank ? bank_rdata[1] : bank_rdata[0];
  end

  // ELASTIC STAGE AND STREAM
  logic       elastic_empty;     // registered copy of elastic_count == 0, for the output select
  logic       taken;
  logic       pop;
  logic       push;
  logic [1:0] elastic_count_next;
  logic [2:0] occupancy_next;

  assign out_valid     = !elastic_empty || out_reg_valid;
  assign out_data      = elastic_empty ? out_reg_data : elastic_data[elastic_rd];
  assign out_start     = elastic_empty ? out_reg_first : elastic_first[elastic_rd];
  assign out_end       = elastic_empty ? out_reg_last : elastic_last[elastic_rd];
  assign out_bytes     = elastic_empty ? out_reg_bytes : elastic_bytes[elastic_rd];
  assign out_error     = elastic_empty ? out_reg_error : elastic_error[elastic_rd];

  assign taken              = out_valid && out_ready;
  assign pop                = taken && !elastic_empty;
  assign push               = out_reg_valid && !(taken && elastic_empty);
  assign elastic_count_next = elastic_count + 2'(push) - 2'(pop);
  assign occupancy_next     = 3'(elastic_count_next) + 3'(macro_valid) + 3'(issue_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elastic_count <= '0;
      elastic_empty <= 1'b1;
      read_room     <= 1'b1;
      elastic_rd    <= '0;
      elastic_wr    <= '0;
      for (int i = 0; i < ELASTIC_WORDS; i++) begin
        elastic_first[i] <= 1'b0;
        elastic_last[i]  <= 1'b0;
        elastic_bytes[i] <= '0;
        elastic_error[i] <= 1'b0;
      end
    end else begin
      elastic_count <= elastic_count_next;
      elastic_empty <= elastic_count_next == 2'd0;
      read_room     <= occupancy_next < 3'(ELASTIC_WORDS);
      if (pop) begin
        elastic_rd <= (elastic_rd == 2'(ELASTIC_WORDS - 1)) ? 2'd0 : elastic_rd + 2'd1;
      end
      if (push) begin
        elastic_wr                <= (elastic_wr == 2'(ELASTIC_WORDS - 1)) ? 2'd0 : elastic_wr + 2'd1;
        elastic_first[elastic_wr] <= out_reg_first;
        elastic_last[elastic_wr]  <= out_reg_last;
        elastic_bytes[elastic_wr] <= out_reg_bytes;
        elastic_error[elastic_wr] <= out_reg_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      elastic_data[elastic_wr] <= out_reg_data;
    end
  end

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_frame    <= 1'b0;
      stat_drop     <= 1'b0;
      stat_oversize <= 1'b0;
    end else begin
      stat_frame    <= accept;
      stat_drop     <= frag_done && !frag_error && (entry_dropped || drop_now || desc_full);
      stat_oversize <= accept && final_truncated;
    end
  end

  // ASSERTIONS
  function automatic logic in_frame(logic [8:0] addr, logic [8:0] start, logic [10:0] bytes);
    logic [8:0] offset;
    logic [7:0] words;
    offset = addr - start;
    words  = 8'(bytes[10:4]) + 8'(bytes[3:0] != 4'd0);
    return 8'(offset) < words && offset[8] == 1'b0;
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) enqueue |-> !(queue_valid[1] && !queue_go))
    else $error("write queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) accept |-> !(commit_valid[2] && !commit_go))
    else $error("commit queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (elastic_count != 2'(ELASTIC_WORDS)) || pop)
    else $error("elastic stage overflow");
  assert property (@(posedge clk) disable iff (!rst_n) load_cur |-> next_start == 9'(free_ptr + 10'(issue_go)))
    else $error("frame does not follow the last word read");
  assert property (@(posedge clk) disable iff (!rst_n) starting |-> !frame_open)
    else $error("start inside an open frame");
  assert property (@(posedge clk) disable iff (!rst_n) frag_valid |-> frag_end == frag_done)
    else $error("verdict not on the end word");
  assert property (@(posedge clk) disable iff (!rst_n) frag_done && !frag_valid |-> frag_error)
    else $error("verdict alone that is not an abort");
  assert property (@(posedge clk) disable iff (!rst_n) commit_go |-> !(queue_valid[0] && in_frame(queue_addr[0], commit_start[0], commit_bytes[0])))
    else $error("commit before its words left the write queue");
  assert property (@(posedge clk) disable iff (!rst_n) commit_go |-> !(queue_valid[1] && in_frame(queue_addr[1], commit_start[0], commit_bytes[0])))
    else $error("commit before its words left the write queue");

endmodule
