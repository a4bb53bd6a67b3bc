// Verify and respond handshake of the MAC merge sublayer, with its timer.
module mms_verify (
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic        cfg_pre_enable,
  input  logic        cfg_verify_disable,
  input  logic [15:0] cfg_verify_time,

  // LINK EVENTS
  input  logic        link_fail,
  input  logic        tx_abort,
  input  logic        verify_seen,
  input  logic        respond_seen,

  // REQUESTS TO THE MERGE
  output logic        verify_req,
  output logic        respond_req,
  input  logic        verify_start,
  input  logic        respond_start,
  input  logic        verify_sent,
  input  logic        verify_left,
  input  logic        respond_left,

  // STATUS
  output logic        preempt_allowed,
  output logic [2:0]  status
);

  import mms_pkg::*;

  verify_status_t status_q;
  logic           enable_q;
  logic           disable_q;
  logic           restart;
  logic [1:0]     sent_count_q;
  logic           verify_pending_q;
  logic [1:0]     verify_flight_q;    // packets issued that have not left the line whole
  logic           respond_pending_q;
  logic [1:0]     respond_flight_q;
  logic           abort_q;
  logic           abort_end;
  logic           timer_run_q;
  logic [9:0]     tick_q;
  logic [15:0]    units_q;
  logic           expired;
  logic           allowed_q;

  // RESTART EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      disable_q <= 1'b0;
    end else begin
      enable_q <= cfg_pre_enable;
      disable_q <= cfg_verify_disable;
    end
  end

  assign restart = link_fail || (cfg_pre_enable && !enable_q) || (!cfg_verify_disable && disable_q);

  // TIMER
  // VERIFY_TIME units of 1,024 core cycles from the verify packet's /T/ leaving the merge
  // The compare is registered, so time-out comes one cycle after the count is reached. It is a bound
  // rather than an equality, so a VERIFY_TIME written below the running count ends the wait at once.
  logic expired_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired_q <= 1'b0;
    end else begin
      expired_q <= timer_run_q && !verify_sent && units_q >= cfg_verify_time;
    end
  end

  assign expired = expired_q && timer_run_q;

  // wrap_q marks the last cycle of a unit, so the unit count adds without the tick compare
  logic wrap_q;

  always_ff @(posedge clk) begin
    if (verify_sent) begin
      tick_q <= '0;
      units_q <= '0;
      wrap_q <= 1'b0;
    end else if (timer_run_q) begin
      tick_q <= tick_q + 10'd1;
      wrap_q <= tick_q == 10'(VERIFY_TICK_CYCLES - 2);
      if (wrap_q) begin
        units_q <= units_q + 16'd1;
      end
    end
  end

  // VERIFICATION STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= VERIFY_INITIAL;
      sent_count_q <= '0;
      verify_pending_q <= 1'b0;
      timer_run_q <= 1'b0;
    end else if (!cfg_pre_enable || cfg_verify_disable) begin
      status_q <= cfg_pre_enable ? VERIFY_DISABLED : VERIFY_INITIAL;
      sent_count_q <= '0;
      verify_pending_q <= 1'b0;
      timer_run_q <= 1'b0;
    end else if (restart) begin
      status_q <= VERIFY_VERIFYING;
      sent_count_q <= '0;
      verify_pending_q <= 1'b1;
      timer_run_q <= 1'b0;
    end else if (status_q == VERIFY_VERIFYING) begin
      if (respond_seen) begin
        status_q <= VERIFY_SUCCEEDED;
        verify_pending_q <= 1'b0;
        timer_run_q <= 1'b0;
      end else begin
        if (verify_start) begin
          verify_pending_q <= 1'b0;
        end
        if (verify_sent) begin
          sent_count_q <= sent_count_q + 2'd1;
          timer_run_q <= 1'b1;
        end

        // A packet cut short by a transmit reset is asked for again and is not an attempt
        if (abort_end && verify_flight_q != 2'd0) begin
          verify_pending_q <= 1'b1;
          sent_count_q <= sent_count_q - 2'(timer_run_q);
          timer_run_q <= 1'b0;
        end

        if (expired) begin
          timer_run_q <= 1'b0;
          if (sent_count_q == 2'(VERIFY_LIMIT)) begin
            status_q <= VERIFY_FAILED;
          end else begin
            verify_pending_q <= 1'b1;
          end
        end
      end
    end
  end

  // RESPOND
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_pre_enable) begin
      respond_pending_q <= 1'b0;
    end else begin
      if (respond_start) begin
        respond_pending_q <= 1'b0;
      end
      if (abort_end && respond_flight_q != 2'd0) begin
        respond_pending_q <= 1'b1;
      end
      if (verify_seen) begin
        respond_pending_q <= 1'b1;
      end
    end
  end

  // PACKETS ON THEIR WAY
  // A packet is in flight from its start until the line reports its /T/ sent. The reports of
  // packets that left before a transmit reset arrive while tx_abort is still 1, so the decision
  // waits for its end, and whatever is still in flight then was lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_q <= 1'b0;
    end else begin
      abort_q <= tx_abort;
    end
  end

  assign abort_end = abort_q && !tx_abort;

  always_ff @(posedge clk) begin
    if (!rst_n || abort_end) begin
      verify_flight_q <= '0;
      respond_flight_q <= '0;
    end else begin
      if (verify_start && !verify_left) begin
        verify_flight_q <= verify_flight_q + 2'd1;
      end else if (verify_left && !verify_start && verify_flight_q != 2'd0) begin
        verify_flight_q <= verify_flight_q - 2'd1;
      end
      if (respond_start && !respond_left) begin
        respond_flight_q <= respond_flight_q + 2'd1;
      end else if (respond_left && !respond_start && respond_flight_q != 2'd0) begin
        respond_flight_q <= respond_flight_q - 2'd1;
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowed_q <= 1'b0;
    end else begin
      allowed_q <= cfg_pre_enable && (cfg_verify_disable || status_q == VERIFY_SUCCEEDED);
    end
  end

  assign verify_req = verify_pending_q && !link_fail;
  assign respond_req = respond_pending_q;
  assign preempt_allowed = allowed_q;
  assign status = status_q;

endmodule
