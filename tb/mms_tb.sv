module mms_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mms_pkg::*;
  import mms_ref_pkg::*;

  localparam int PORTS = 4;
  localparam real LINE_PERIOD_NS = 1.28;

  // CLOCKS AND RESETS

  real  core_period_ns = 0.8;
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic cfg_phase;

  logic rx_clk [PORTS];
  logic tx_clk [PORTS];
  logic rx_rst_n [PORTS];
  logic tx_rst_n [PORTS];

  // Receive clocks off nominal by up to 100 ppm, transmit clocks too, all with unrelated phases
  real rx_ppm [PORTS] = '{100.0, -100.0, 37.0, -61.0};
  real tx_ppm [PORTS] = '{-100.0, 100.0, -23.0, 55.0};
  real rx_phase [PORTS] = '{0.137, 0.611, 0.293, 1.017};
  real tx_phase [PORTS] = '{0.419, 0.071, 0.887, 0.538};

  // A port's line clocks stay low while this is set, from time 0 or from their next falling edge
  bit  line_clocks_held [PORTS];

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.25;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  for (genvar p = 0; p < PORTS; p++) begin : line_clock
    initial begin
      real half;
      real next;
      rx_clk[p] = 0;
      half = LINE_PERIOD_NS * (1.0 + rx_ppm[p] * 1.0e-6) / 2.0;
      next = rx_phase[p];
      forever begin
        #(next - $realtime);
        if (line_clocks_held[p] && rx_clk[p] === 1'b0) begin
          wait (!line_clocks_held[p]);
          next = $realtime + rx_phase[p];
          continue;
        end
        rx_clk[p] = ~rx_clk[p];
        next += half;
      end
    end

    initial begin
      real half;
      real next;
      tx_clk[p] = 0;
      half = LINE_PERIOD_NS * (1.0 + tx_ppm[p] * 1.0e-6) / 2.0;
      next = tx_phase[p];
      forever begin
        #(next - $realtime);
        if (line_clocks_held[p] && tx_clk[p] === 1'b0) begin
          wait (!line_clocks_held[p]);
          next = $realtime + tx_phase[p];
          continue;
        end
        tx_clk[p] = ~tx_clk[p];
        next += half;
      end
    end
  end

  // PINS

  logic [127:0] pcs_rx_data [PORTS];
  logic [15:0]  pcs_rx_ctrl [PORTS];
  logic [127:0] pcs_tx_data [PORTS];
  logic [15:0]  pcs_tx_ctrl [PORTS];

  logic         rx_exp_valid [PORTS];
  logic         rx_exp_ready [PORTS];
  logic [127:0] rx_exp_data  [PORTS];
  logic         rx_exp_start [PORTS];
  logic         rx_exp_end   [PORTS];
  logic [4:0]   rx_exp_bytes [PORTS];
  logic         rx_exp_error [PORTS];

  logic         rx_pre_valid [PORTS];
  logic         rx_pre_ready [PORTS];
  logic [127:0] rx_pre_data  [PORTS];
  logic         rx_pre_start [PORTS];
  logic         rx_pre_end   [PORTS];
  logic [4:0]   rx_pre_bytes [PORTS];
  logic         rx_pre_error [PORTS];

  logic         tx_exp_valid [PORTS];
  logic         tx_exp_ready [PORTS];
  logic [127:0] tx_exp_data  [PORTS];
  logic         tx_exp_start [PORTS];
  logic         tx_exp_end   [PORTS];
  logic [4:0]   tx_exp_bytes [PORTS];
  logic         tx_exp_error [PORTS];

  logic         tx_pre_valid [PORTS];
  logic         tx_pre_ready [PORTS];
  logic [127:0] tx_pre_data  [PORTS];
  logic         tx_pre_start [PORTS];
  logic         tx_pre_end   [PORTS];
  logic [4:0]   tx_pre_bytes [PORTS];
  logic         tx_pre_error [PORTS];

  logic         hold_req [PORTS];

  logic         axi_awvalid [PORTS];
  logic         axi_awready [PORTS];
  logic [11:0]  axi_awaddr  [PORTS];
  logic         axi_wvalid  [PORTS];
  logic         axi_wready  [PORTS];
  logic [31:0]  axi_wdata   [PORTS];
  logic [3:0]   axi_wstrb   [PORTS];
  logic         axi_bvalid  [PORTS];
  logic         axi_bready  [PORTS];
  logic [1:0]   axi_bresp   [PORTS];
  logic         axi_arvalid [PORTS];
  logic         axi_arready [PORTS];
  logic [11:0]  axi_araddr  [PORTS];
  logic         axi_rvalid  [PORTS];
  logic         axi_rready  [PORTS];
  logic [31:0]  axi_rdata   [PORTS];
  logic [1:0]   axi_rresp   [PORTS];

  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  // DESIGN

`define MMS_TB_PORT(N) \
    .p``N``_rx_clk        (rx_clk[N]), \
    .p``N``_rx_rst_n      (rx_rst_n[N]), \
    .p``N``_tx_clk        (tx_clk[N]), \
    .p``N``_tx_rst_n      (tx_rst_n[N]), \
    .p``N``_pcs_rx_data   (pcs_rx_data[N]), \
    .p``N``_pcs_rx_ctrl   (pcs_rx_ctrl[N]), \
    .p``N``_pcs_tx_data   (pcs_tx_data[N]), \
    .p``N``_pcs_tx_ctrl   (pcs_tx_ctrl[N]), \
    .p``N``_rx_exp_valid  (rx_exp_valid[N]), \
    .p``N``_rx_exp_ready  (rx_exp_ready[N]), \
    .p``N``_rx_exp_data   (rx_exp_data[N]), \
    .p``N``_rx_exp_start  (rx_exp_start[N]), \
    .p``N``_rx_exp_end    (rx_exp_end[N]), \
    .p``N``_rx_exp_bytes  (rx_exp_bytes[N]), \
    .p``N``_rx_exp_error  (rx_exp_error[N]), \
    .p``N``_rx_pre_valid  (rx_pre_valid[N]), \
    .p``N``_rx_pre_ready  (rx_pre_ready[N]), \
    .p``N``_rx_pre_data   (rx_pre_data[N]), \
    .p``N``_rx_pre_start  (rx_pre_start[N]), \
    .p``N``_rx_pre_end    (rx_pre_end[N]), \
    .p``N``_rx_pre_bytes  (rx_pre_bytes[N]), \
    .p``N``_rx_pre_error  (rx_pre_error[N]), \
    .p``N``_tx_exp_valid  (tx_exp_valid[N]), \
    .p``N``_tx_exp_ready  (tx_exp_ready[N]), \
    .p``N``_tx_exp_data   (tx_exp_data[N]), \
    .p``N``_tx_exp_start  (tx_exp_start[N]), \
    .p``N``_tx_exp_end    (tx_exp_end[N]), \
    .p``N``_tx_exp_bytes  (tx_exp_bytes[N]), \
    .p``N``_tx_exp_error  (tx_exp_error[N]), \
    .p``N``_tx_pre_valid  (tx_pre_valid[N]), \
    .p``N``_tx_pre_ready  (tx_pre_ready[N]), \
    .p``N``_tx_pre_data   (tx_pre_data[N]), \
    .p``N``_tx_pre_start  (tx_pre_start[N]), \
    .p``N``_tx_pre_end    (tx_pre_end[N]), \
    .p``N``_tx_pre_bytes  (tx_pre_bytes[N]), \
    .p``N``_tx_pre_error  (tx_pre_error[N]), \
    .p``N``_hold_req      (hold_req[N]), \
    .p``N``_axi_awvalid   (axi_awvalid[N]), \
    .p``N``_axi_awready   (axi_awready[N]), \
    .p``N``_axi_awaddr    (axi_awaddr[N]), \
    .p``N``_axi_wvalid    (axi_wvalid[N]), \
    .p``N``_axi_wready    (axi_wready[N]), \
    .p``N``_axi_wdata     (axi_wdata[N]), \
    .p``N``_axi_wstrb     (axi_wstrb[N]), \
    .p``N``_axi_bvalid    (axi_bvalid[N]), \
    .p``N``_axi_bready    (axi_bready[N]), \
    .p``N``_axi_bresp     (axi_bresp[N]), \
    .p``N``_axi_arvalid   (axi_arvalid[N]), \
    .p``N``_axi_arready   (axi_arready[N]), \
    .p``N``_axi_araddr    (axi_araddr[N]), \
    .p``N``_axi_rvalid    (axi_rvalid[N]), \
    .p``N``_axi_rready    (axi_rready[N]), \
    .p``N``_axi_rdata     (axi_rdata[N]), \
    .p``N``_axi_rresp     (axi_rresp[N])

  mms_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_phase  (cfg_phase),
    `MMS_TB_PORT(0),
    `MMS_TB_PORT(1),
    `MMS_TB_PORT(2),
    `MMS_TB_PORT(3),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

`undef MMS_TB_PORT

  // MODEL

  pcs_encoder    rx_encoder [PORTS];
  rx_reference   rx_ref     [PORTS];
  stream_checker exp_check  [PORTS];
  stream_checker pre_check  [PORTS];
  line_monitor   monitor    [PORTS];
  tx_source      exp_source [PORTS];
  tx_source      pre_source [PORTS];
  axi_master     axi        [PORTS];
  prng           rx_rng     [PORTS];
  prng           tx_rng     [PORTS];
  prng           rng;

  int  rx_ids [PORTS][2];
  int  tx_ids [PORTS][2];
  int  partner_index [PORTS];
  int  holds_expected [PORTS];
  int  slack [PORTS][COUNTERS];
  bit  pre_active [PORTS];          // preemption active as configured, for hold counting
  bit  rx_counts_observed;          // express and preemptable frame counters from what arrived
  bit  rx_traffic_on [PORTS];
  bit  tx_traffic_on [PORTS];
  bit  watching;                    // pins are judged once the first reset has acted
  bit  measuring;
  longint rx_window_words [PORTS];
  logic hold_next [PORTS];
  int  exp_stall [PORTS];           // cycles left with rx_exp_ready low
  int  pre_stall [PORTS];
  string test_name;

  function automatic void build_model(bit [63:0] seed);
    rng = new(seed);
    for (int p = 0; p < PORTS; p++) begin
      rx_encoder[p] = new;
      rx_ref[p] = new;
      rx_ref[p].port = p;
      exp_check[p] = new("rx_exp", p, 1, rx_ref[p]);
      pre_check[p] = new("rx_pre", p, 0, rx_ref[p]);
      monitor[p] = new;
      monitor[p].port = p;
      exp_source[p] = new(p, 1);
      pre_source[p] = new(p, 0);
      axi[p] = new(p);
      rx_rng[p] = new(seed * 7 + 64'(p) * 1013 + 1);
      tx_rng[p] = new(seed * 11 + 64'(p) * 2029 + 2);
    end
  endfunction

  // CORE CYCLE AND RESET TRACKING

  longint cycle;
  int core_low;                     // edges in a row that saw the pin low, up to the last edge
  int core_high;
  int core_low_run;                 // length of the last low run
  int cfg_low;
  int cfg_high;
  int tx_low_core [PORTS];
  int tx_high_core [PORTS];
  int tx_low_run_core [PORTS];
  logic last_cfg_phase;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      core_low <= core_low + 1;
      core_high <= 0;
    end else begin
      core_high <= core_high + 1;
      if (core_high == 0) core_low_run <= core_low;
      core_low <= 0;
    end
    if (!cfg_rst_n) begin
      cfg_low <= cfg_low + 1;
      cfg_high <= 0;
    end else begin
      cfg_high <= cfg_high + 1;
      cfg_low <= 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!tx_rst_n[p]) begin
        tx_low_core[p] <= tx_low_core[p] + 1;
        tx_high_core[p] <= 0;
      end else begin
        tx_high_core[p] <= tx_high_core[p] + 1;
        if (tx_high_core[p] == 0) tx_low_run_core[p] <= tx_low_core[p];
        tx_low_core[p] <= 0;
      end
    end

    // cfg_phase keeps its rhythm, through a configuration reset too, except in the restart after it
    last_cfg_phase <= cfg_phase;
    if (watching && (cfg_high > 16 || !cfg_rst_n) && cfg_phase === last_cfg_phase)
      fail($sformatf("cfg_phase stayed %b for two core cycles", cfg_phase));
  end

  function automatic bit core_in_reset();
    return (!core_rst_n && core_low >= 5) || (core_rst_n && core_high <= 3 && core_low_run >= 5);
  endfunction

  function automatic bit core_resetting();
    return !core_rst_n || core_high <= 5;
  endfunction

  // PER-PORT AGENTS

  for (genvar p = 0; p < PORTS; p++) begin : agent

    // RECEIVE LINE (driven on the falling edge, sampled on the rising one)
    always @(negedge rx_clk[p]) begin
      bit [127:0] data;
      bit [15:0] control;
      if (measuring && rx_encoder[p].backlog() < 16) fail($sformatf("port %0d: receive stimulus ran dry", p));
      rx_encoder[p].next_word(data, control);
      if (measuring) rx_window_words[p]++;
      pcs_rx_data[p] <= data;
      pcs_rx_ctrl[p] <= control;
    end

    // TRANSMIT LINE
    int tx_low;
    bit tx_seen_reset;

    always @(posedge tx_clk[p]) begin
      if (!tx_rst_n[p]) tx_low <= tx_low + 1;
      else tx_low <= 0;
      if (tx_low >= 5) tx_seen_reset <= 1;
      if (tx_low >= 5 && (pcs_tx_ctrl[p] !== 16'hFFFF || pcs_tx_data[p] !== {16{PCS_IDLE}}))
        fail($sformatf("port %0d tx: word %h/%h during the transmit reset is not all idle", p, pcs_tx_ctrl[p], pcs_tx_data[p]));
      if (tx_seen_reset && watching) monitor[p].word(pcs_tx_data[p], pcs_tx_ctrl[p]);
    end

    // CORE SIDE
    logic [3:0] pre_blocked;
    logic       hold_last;
    axi_request_t axi_driven;
    beat_t      exp_next;
    beat_t      pre_next;
    logic       exp_ready_next = 1;
    logic       pre_ready_next = 1;

    always @(posedge core_clk) begin
      beat_t exp_beat;
      beat_t pre_beat;

      // Transmit handshakes
      if (tx_pre_valid[p] === 1'b1 && tx_pre_ready[p] === 1'b1) void'(pre_source[p].accept());
      pre_blocked <= {pre_blocked[2:0], tx_pre_valid[p] === 1'b1 && tx_pre_ready[p] !== 1'b1};
      if (tx_pre_valid[p] === 1'b1 && tx_pre_ready[p] !== 1'b1 && pre_blocked != 0)
        foreach (monitor[p].reasons[i])
          if (monitor[p].reasons[i].high_open) begin
            monitor[p].reasons[i].high = pre_source[p].words_taken - 4;
            monitor[p].reasons[i].high_open = 0;
          end
      if (tx_exp_valid[p] === 1'b1 && tx_exp_ready[p] === 1'b1) begin
        int id;
        id = -1;
        if (exp_source[p].current != null) id = exp_source[p].current.id;
        if (exp_source[p].accept()) add_reason(p, 0, id, pre_blocked != 0 || tx_pre_ready[p] !== 1'b1);
      end

      // Hold rises
      hold_last <= hold_req[p];
      if (hold_req[p] === 1'b1 && hold_last !== 1'b1 && pre_active[p]) begin
        holds_expected[p]++;
        add_reason(p, 1, 0, pre_blocked != 0 || tx_pre_ready[p] !== 1'b1);
        monitor[p].hold_active = 1;
        monitor[p].hold_since = $realtime;
      end
      if (hold_req[p] !== 1'b1) monitor[p].hold_active = 0;

      // Nothing crosses a port whose logic is in reset
      if (watching && (core_in_reset() || (!tx_rst_n[p] && tx_low_core[p] >= 5) ||
                       (tx_rst_n[p] && tx_high_core[p] <= 3 && tx_low_run_core[p] >= 5))) begin
        if (tx_exp_ready[p] !== 1'b0) fail($sformatf("port %0d: tx_exp_ready is not 0 in reset", p));
        if (tx_pre_ready[p] !== 1'b0) fail($sformatf("port %0d: tx_pre_ready is not 0 in reset", p));
      end
      if (watching && core_in_reset()) begin
        if (rx_exp_valid[p] !== 1'b0) fail($sformatf("port %0d: rx_exp_valid is not 0 in the core reset", p));
        if (rx_pre_valid[p] !== 1'b0) fail($sformatf("port %0d: rx_pre_valid is not 0 in the core reset", p));
      end
      // From the sixth core edge after the pin falls to the sixteenth after it rises
      if (watching && (cfg_low >= 6 || (cfg_rst_n && cfg_high < 16))) begin
        if ({axi_awready[p], axi_wready[p], axi_arready[p], axi_bvalid[p], axi_rvalid[p]} !== 5'b0)
          fail($sformatf("port %0d: AXI handshake outputs not 0 in the configuration reset", p));
      end

      // Receive streams
      if (watching && core_rst_n && core_high == 0) begin
        exp_check[p].core_reset();
        pre_check[p].core_reset();
      end
      if (watching && core_rst_n) begin
        exp_check[p].cycle(rx_exp_valid[p] === 1'b1, rx_exp_ready[p] === 1'b1, rx_exp_data[p], rx_exp_start[p] === 1'b1,
                           rx_exp_end[p] === 1'b1, rx_exp_bytes[p], rx_exp_error[p] === 1'b1, core_resetting());
        pre_check[p].cycle(rx_pre_valid[p] === 1'b1, rx_pre_ready[p] === 1'b1, rx_pre_data[p], rx_pre_start[p] === 1'b1,
                           rx_pre_end[p] === 1'b1, rx_pre_bytes[p], rx_pre_error[p] === 1'b1, core_resetting());
      end

      // Receive ready low for exactly the requested number of cycles
      exp_ready_next = exp_stall[p] == 0;
      pre_ready_next = pre_stall[p] == 0;
      if (exp_stall[p] > 0) exp_stall[p] <= exp_stall[p] - 1;
      if (pre_stall[p] > 0) pre_stall[p] <= pre_stall[p] - 1;

      // Transmit words, from sources that are reset with the core
      if (!core_rst_n) begin
        exp_source[p].abandon();
        pre_source[p].abandon();
        exp_beat = '0;
        pre_beat = '0;
      end else begin
        exp_beat = exp_source[p].next_beat();
        pre_beat = pre_source[p].next_beat();
      end
      exp_next = exp_beat;
      pre_next = pre_beat;

      // AXI master, clocked on cfg_clk rising edges through cfg_phase
      if (cfg_phase === 1'b1 && watching) begin
        axi_response_t response;
        axi_request_t request;
        response.awready = axi_awready[p] === 1'b1;
        response.wready = axi_wready[p] === 1'b1;
        response.bvalid = axi_bvalid[p] === 1'b1;
        response.bresp = axi_bresp[p];
        response.arready = axi_arready[p] === 1'b1;
        response.rvalid = axi_rvalid[p] === 1'b1;
        response.rdata = axi_rdata[p];
        response.rresp = axi_rresp[p];
        request = axi[p].step(response);

        // cfg_clk comes from a flop and rises a delta after core_clk, so the inputs change just after the edge
        if (request != axi_driven) begin
          axi_driven = request;
          axi_awvalid[p] <= #0.01 request.awvalid;
          axi_awaddr[p] <= #0.01 request.awaddr;
          axi_wvalid[p] <= #0.01 request.wvalid;
          axi_wdata[p] <= #0.01 request.wdata;
          axi_wstrb[p] <= #0.01 request.wstrb;
          axi_bready[p] <= #0.01 request.bready;
          axi_arvalid[p] <= #0.01 request.arvalid;
          axi_araddr[p] <= #0.01 request.araddr;
          axi_rready[p] <= #0.01 request.rready;
        end
      end
    end

    // Inputs change on the falling edge, away from every rising edge inside the design
    always @(negedge core_clk) begin
      rx_exp_ready[p] <= exp_ready_next;
      rx_pre_ready[p] <= pre_ready_next;
      tx_exp_valid[p] <= exp_next.valid;
      tx_exp_data[p] <= exp_next.data;
      tx_exp_start[p] <= exp_next.start;
      tx_exp_end[p] <= exp_next.last;
      tx_exp_bytes[p] <= exp_next.bytes;
      tx_exp_error[p] <= exp_next.error;
      tx_pre_valid[p] <= pre_next.valid;
      tx_pre_data[p] <= pre_next.data;
      tx_pre_start[p] <= pre_next.start;
      tx_pre_end[p] <= pre_next.last;
      tx_pre_bytes[p] <= pre_next.bytes;
      tx_pre_error[p] <= pre_next.error;
      hold_req[p] <= hold_next[p];
    end

    initial begin
      axi_awvalid[p] = 0;
      axi_awaddr[p] = 0;
      axi_wvalid[p] = 0;
      axi_wdata[p] = 0;
      axi_wstrb[p] = 0;
      axi_bready[p] = 0;
      axi_arvalid[p] = 0;
      axi_araddr[p] = 0;
      axi_rready[p] = 0;
      hold_req[p] = 0;
      hold_next[p] = 0;
      rx_rst_n[p] = 0;
      tx_rst_n[p] = 0;
      tx_exp_valid[p] = 0;
      tx_pre_valid[p] = 0;
      rx_exp_ready[p] = 1;
      rx_pre_ready[p] = 1;
      pcs_rx_data[p] = {16{PCS_IDLE}};
      pcs_rx_ctrl[p] = '1;
    end
  end

  function automatic void add_reason(int p, bit hold, int id, bit blocked);
    reason_c reason;
    longint taken;
    reason = new;
    taken = pre_source[p].words_taken;
    reason.hold = hold;
    reason.express_id = id;
    reason.low = taken - 7;
    reason.high = blocked ? taken - 4 : 64'h7FFF_FFFF_FFFF;
    reason.high_open = !blocked;
    monitor[p].reasons.push_back(reason);
  endfunction


  // AXI ACCESS

  task automatic axi_write(int p, bit [11:0] address, bit [31:0] data, output bit [1:0] response,
                           input bit [3:0] strobe = 4'hF);
    axi_op op;
    op = new;
    op.write = 1;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    axi[p].writes.push_back(op);
    while (!op.done) @(posedge core_clk);
    response = op.response;
  endtask

  task automatic axi_read(int p, bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    axi_op op;
    op = new;
    op.address = address;
    axi[p].reads.push_back(op);
    while (!op.done) @(posedge core_clk);
    data = op.read_data;
    response = op.response;
  endtask

  task automatic write_ok(int p, bit [11:0] address, bit [31:0] data);
    bit [1:0] response;
    axi_write(p, address, data, response);
    if (response != RESP_OKAY) fail($sformatf("port %0d AXI: write of 0x%03x answered %0d", p, address, response));
  endtask

  task automatic read_ok(int p, bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(p, address, data, response);
    if (response != RESP_OKAY) fail($sformatf("port %0d AXI: read of 0x%03x answered %0d", p, address, response));
  endtask

  task automatic expect_register(int p, bit [11:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    read_ok(p, address, data);
    if (data != value) fail($sformatf("port %0d: %s reads 0x%08x, expected 0x%08x", p, what, data, value));
  endtask

  task automatic set_control(int p, bit pre_enable, bit verify_disable);
    write_ok(p, ADDRESS_CONTROL, {30'b0, verify_disable, pre_enable});
  endtask

  // Poll STATUS until it shows the verification code and active flag
  task automatic wait_status(int p, int code, bit active, int limit);
    bit [31:0] data;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      read_ok(p, ADDRESS_STATUS, data);
      if (int'(data[2:0]) == code && data[3] == active) return;
      if (cycle > deadline) begin
        fail($sformatf("port %0d: STATUS 0x%0x, waited for code %0d and active %0d", p, data, code, active));
        return;
      end
      repeat (8) @(posedge core_clk);
    end
  endtask

  // Strict: every later preemptable frame must start with SMD-S (none is in flight with SFD)
  task automatic configure_active(int p, bit strict = 1);
    set_control(p, 1, 1);
    wait_status(p, 4, 1, 400);
    pre_active[p] = 1;
    if (strict) monitor[p].pre_mode = 1;
  endtask

  // START-UP

  // Assertions hold from the first reset on. Flops start at any value, and the
  // plain flops behind each reset synchronizer pass the reset on only after two edges.
  bit resets_released;             // a run of several tests releases the resets once

  task automatic start_up();
    if (resets_released) return;
    resets_released = 1;
    $assertoff;
    repeat (12) @(posedge core_clk);
    $asserton;
    watching = 1;
    #0.13 cfg_rst_n = 1;
    #0.29 core_rst_n = 1;
    for (int p = 0; p < PORTS; p++) begin
      #0.07 rx_rst_n[p] = 1;
      #0.11 tx_rst_n[p] = 1;
    end
    repeat (24) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) monitor[p].pre_mode = 0;
  endtask

  // FRAMES AND PACKETS

  function automatic int frame_length(prng r, int low, int high);
    int pick;
    pick = r.range(0, 9);
    if (pick < 4) return r.range(low, high < 128 ? high : 128);
    if (pick < 7) return r.range(low > 128 ? low : 128, high < 600 ? high : 600);
    return r.range(low > 600 ? low : 600, high);
  endfunction

  function automatic frame_c tx_frame(int p, bit express, int length);
    frame_c frame;
    frame = make_frame(tx_rng[p], p, 1, express, tx_ids[p][express], length);
    tx_ids[p][express]++;
    return frame;
  endfunction

  function automatic void send_tx(int p, frame_c frame);
    if (frame.express) begin
      exp_source[p].frames.push_back(frame);
      monitor[p].exp_q.push_back(frame);
    end else begin
      pre_source[p].frames.push_back(frame);
      monitor[p].pre_q.push_back(frame);
    end
  endfunction

  // Words with no start, which the block must discard and count once
  function automatic void send_stray(int p, bit express, int words);
    frame_c frame;
    frame = new;
    frame.id = -1;
    frame.port = p;
    frame.express = express;
    frame.transmit = 1;
    repeat (16 * words) frame.data.push_back(8'h3C);
    if (express) begin
      exp_source[p].frames.push_back(frame);
      exp_source[p].discards++;
    end else begin
      pre_source[p].frames.push_back(frame);
      pre_source[p].discards++;
    end
  endfunction

  function automatic frame_c rx_frame(int p, bit express, int length);
    frame_c frame;
    frame = make_frame(rx_rng[p], p, 0, express, rx_ids[p][express], length);
    rx_ids[p][express]++;
    return frame;
  endfunction

  longint uncertain_until [PORTS];  // receive line words whose frames a reset may take

  function automatic void send_rx(int p, packet_c packet);
    int before_exp;
    int before_pre;
    before_exp = rx_ref[p].exp_q.size();
    before_pre = rx_ref[p].pre_q.size();
    rx_encoder[p].add(packet);
    rx_ref[p].take(packet);
    if (rx_ref[p].exp_q.size() > before_exp) mark_new(p, rx_ref[p].exp_q[rx_ref[p].exp_q.size() - 1]);
    if (rx_ref[p].pre_q.size() > before_pre) mark_new(p, rx_ref[p].pre_q[rx_ref[p].pre_q.size() - 1]);
  endfunction

  function automatic void mark_new(int p, frame_c frame);
    frame.in_window = measuring;
    if (frame.first_word <= uncertain_until[p]) begin
      frame.may_drop = 1;
      frame.may_error = 1;
    end
  endfunction

  function automatic packet_c rx_express(int p, int length);
    return express_packet(rx_frame(p, 1, length));
  endfunction

  // A preemptable frame as a partner sends it, with express frames between its fragments
  function automatic void partner_preemptable(int p, frame_c frame, int cuts[$], int express_between);
    packet_c packets[$];
    fragment_packets(frame, partner_index[p], cuts, packets);
    partner_index[p] = (partner_index[p] + 1) % 4;
    foreach (packets[i]) begin
      send_rx(p, packets[i]);
      if (i < packets.size() - 1) repeat (express_between) send_rx(p, rx_express(p, rx_rng[p].range(60, 256)));
    end
  endfunction

  bit partner_no_cuts [PORTS];

  function automatic void partner_unit(int p, int express_percent, int max_length);
    prng r;
    r = rx_rng[p];
    if (r.chance(express_percent)) begin
      send_rx(p, rx_express(p, frame_length(r, 60, max_length)));
    end else begin
      frame_c frame;
      int cuts[$];
      int at;
      frame = rx_frame(p, 0, frame_length(r, 60, max_length));
      at = 0;
      while (!partner_no_cuts[p] && frame.data.size() - at >= 124 && cuts.size() < 6 && r.chance(65)) begin
        int low;
        int high;
        low = (at + 64 + 7) / 8;
        high = (frame.data.size() - 60) / 8;
        at = 8 * r.range(low, high);
        cuts.push_back(at);
      end
      partner_preemptable(p, frame, cuts, r.range(0, 2));
    end
  endfunction

  // TRAFFIC

  task automatic rx_traffic(int p, int express_percent, int max_length);
    while (rx_traffic_on[p]) begin
      while (rx_encoder[p].backlog() < 2400) partner_unit(p, express_percent, max_length);
      repeat (16) @(posedge core_clk);
    end
  endtask

  task automatic tx_pre_traffic(int p, int low, int high);
    while (tx_traffic_on[p]) begin
      while (pre_source[p].frames.size() < 2) send_tx(p, tx_frame(p, 0, frame_length(tx_rng[p], low, high)));
      @(posedge core_clk);
    end
  endtask

  task automatic tx_exp_traffic(int p, int gap_low, int gap_high, int low, int high);
    while (tx_traffic_on[p]) begin
      repeat (tx_rng[p].range(gap_low, gap_high)) @(posedge core_clk);
      if (!tx_traffic_on[p]) break;
      send_tx(p, tx_frame(p, 1, tx_rng[p].range(low, high)));
    end
  endtask

  function automatic bit only_droppable(int p);
    foreach (rx_ref[p].exp_q[i]) if (!rx_ref[p].exp_q[i].may_drop) return 0;
    foreach (rx_ref[p].pre_q[i]) if (!rx_ref[p].pre_q[i].may_drop) return 0;
    foreach (monitor[p].exp_q[i]) if (!monitor[p].exp_q[i].may_drop) return 0;
    foreach (monitor[p].pre_q[i]) if (!monitor[p].pre_q[i].may_drop) return 0;
    return 1;
  endfunction

  function automatic bit all_sent();
    for (int p = 0; p < PORTS; p++) begin
      if (rx_encoder[p].backlog() > 0 || !exp_source[p].idle() || !pre_source[p].idle()) return 0;
      if (!only_droppable(p)) return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit);
    longint deadline;
    note("stimulus ends, draining");
    for (int p = 0; p < PORTS; p++) begin
      rx_traffic_on[p] = 0;
      tx_traffic_on[p] = 0;
    end
    deadline = cycle + limit;
    while (cycle < deadline && !all_sent()) repeat (16) @(posedge core_clk);
    repeat (300) @(posedge core_clk);
  endtask

  task automatic finish_checks();
    note("end of run checks");
    for (int p = 0; p < PORTS; p++) begin
      exp_check[p].finish();
      pre_check[p].finish();
      foreach (monitor[p].exp_q[i])
        if (!monitor[p].exp_q[i].may_drop) fail($sformatf("port %0d tx: %s never went out", p, monitor[p].exp_q[i].name()));
      foreach (monitor[p].pre_q[i])
        if (!monitor[p].pre_q[i].may_drop) fail($sformatf("port %0d tx: %s never went out", p, monitor[p].pre_q[i].name()));
      if (monitor[p].open) fail($sformatf("port %0d tx: a preemptable frame is still open on the line", p));
    end
  endtask

  // COUNTERS

  task automatic check_counters(int p);
    int expected [COUNTERS];
    bit [31:0] value;
    string line;
    for (int i = 0; i < COUNTERS; i++) expected[i] = 0;
    expected[TX_EXP_FRAMES] = monitor[p].sent[TX_EXP_FRAMES];
    expected[TX_PRE_FRAMES] = monitor[p].sent[TX_PRE_FRAMES];
    expected[TX_FRAGMENTS] = monitor[p].sent[TX_FRAGMENTS];
    expected[TX_ABORTS] = monitor[p].sent[TX_ABORTS];
    expected[TX_HOLDS] = holds_expected[p];
    expected[TX_DISCARDS] = exp_source[p].discards + pre_source[p].discards;
    for (int i = RX_EXP_FRAMES; i < COUNTERS; i++) expected[i] = rx_ref[p].counters[i];
    if (rx_counts_observed) begin
      expected[RX_EXP_FRAMES] = exp_check[p].good_frames;
      expected[RX_EXP_ERRORS] = exp_check[p].error_frames - exp_check[p].overflow_errors;
      // A frame cut at 2,000 bytes arrives with error and still counts as reassembled
      expected[RX_PRE_FRAMES] = pre_check[p].good_frames + rx_ref[p].oversize_frames;
    end
    line = $sformatf("port %0d counters:", p);
    for (int i = 0; i < COUNTERS; i++) begin
      read_ok(p, ADDRESS_COUNTERS + 12'(4 * i), value);
      line = {line, $sformatf(" %0d", value)};
      if (int'(value) < expected[i] || int'(value) > expected[i] + slack[p][i] + monitor[p].loose[i])
        fail($sformatf("port %0d: %s is %0d, expected %0d%s", p, counter_name(i), value, expected[i],
                       slack[p][i] + monitor[p].loose[i] > 0 ?
                       $sformatf(" to %0d", expected[i] + slack[p][i] + monitor[p].loose[i]) : ""));
    end
    $display("%s", line);
  endtask

  task automatic check_all_counters();
    fork
      check_counters(0);
      check_counters(1);
      check_counters(2);
      check_counters(3);
    join
  endtask

  task automatic start_measuring();
    measuring = 1;
    for (int p = 0; p < PORTS; p++) monitor[p].measuring = 1;
  endtask

  task automatic stop_measuring();
    measuring = 0;
    for (int p = 0; p < PORTS; p++) monitor[p].measuring = 0;
  endtask


  // WORKLOAD

  task automatic test_workload();
    real lowest;
    start_up();
    fork
      configure_active(0);
      configure_active(1);
      configure_active(2);
      configure_active(3);
    join

    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      rx_traffic_on[q] = 1;
      tx_traffic_on[q] = 1;
      fork
        rx_traffic(q, 35, MAX_FRAME_BYTES);
        tx_pre_traffic(q, MIN_FRAME_BYTES, MAX_FRAME_BYTES);
        tx_exp_traffic(q, 60, 400, MIN_FRAME_BYTES, 320);
      join_none
    end
    repeat (800) @(posedge core_clk);
    start_measuring();
    repeat (6000) @(posedge core_clk);
    stop_measuring();
    drain(6000);
    finish_checks();
    check_all_counters();

    lowest = 100.0;
    for (int p = 0; p < PORTS; p++) begin
      real receive;
      real transmit;
      receive = rx_window_words[p] == 0 ? 0.0 :
                100.0 * real'(rx_window_words[p] - exp_check[p].lost_words - pre_check[p].lost_words) / real'(rx_window_words[p]);
      transmit = monitor[p].window_words == 0 ? 0.0 :
                 100.0 * real'(monitor[p].window_words - monitor[p].bad_words) / real'(monitor[p].window_words);
      $display("port %0d: receive %0.2f Gb/s over %0d words, transmit %0.2f Gb/s over %0d words (%0d avoidable idle bytes)",
               p, receive, rx_window_words[p], transmit, monitor[p].window_words, monitor[p].avoidable_bytes);
      if (receive < lowest) lowest = receive;
      if (transmit < lowest) lowest = transmit;
    end
    $display("FIGURE line_gbps %0.2f", lowest);
    if (lowest < 100.0) fail($sformatf("line rate %0.2f Gb/s is below 100", lowest));
  endtask

  // CUT RULE

  task automatic cut_cases(int p, int lengths[$], int offsets[$]);
    frame_c frames[$];
    foreach (lengths[c]) begin
      frame_c frame;
      frame = tx_frame(p, 0, lengths[c]);
      send_tx(p, frame);
      frames.push_back(frame);
      send_tx(p, tx_frame(p, 0, 160));
    end
    send_tx(p, tx_frame(p, 0, 400));
    foreach (frames[c]) begin
      longint target;
      while (!frames[c].started) @(posedge core_clk);
      target = frames[c].global_word + offsets[c];
      while (pre_source[p].words_taken < target) @(posedge core_clk);
      send_tx(p, tx_frame(p, 1, tx_rng[p].range(MIN_FRAME_BYTES, 160)));
    end
  endtask

  task automatic test_cut_rule();
    int lengths [4][$];
    int offsets [4][$];
    int sizes[$];
    int next;
    start_up();
    fork
      configure_active(0);
      configure_active(1);
      configure_active(2);
      configure_active(3);
    join

    // Express arrives at every word of each frame and the six words after it, spread over the ports
    sizes = '{200, 1500, 123, 124, 139, 140, 141, 203};
    next = 0;
    foreach (sizes[k]) begin
      for (int offset = 0; offset < (sizes[k] + 15) / 16 + 7; offset++) begin
        lengths[next % PORTS].push_back(sizes[k]);
        offsets[next % PORTS].push_back(offset);
        next++;
      end
    end
    fork
      cut_cases(0, lengths[0], offsets[0]);
      cut_cases(1, lengths[1], offsets[1]);
      cut_cases(2, lengths[2], offsets[2]);
      cut_cases(3, lengths[3], offsets[3]);
    join
    drain(8000);
    finish_checks();
    check_all_counters();
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d fragments, %0d express and %0d preemptable frames sent, %0d cuts inside a closed window, offsets %p",
               p, monitor[p].sent[TX_FRAGMENTS], monitor[p].sent[TX_EXP_FRAMES], monitor[p].sent[TX_PRE_FRAMES],
               monitor[p].cuts_judged, monitor[p].cut_offsets);
  endtask


  // HOLD

  function automatic void retire_holds(int p);
    foreach (monitor[p].reasons[i]) if (monitor[p].reasons[i].hold) monitor[p].reasons[i].retired = 1;
  endfunction

  // Hold pulses, with an express frame express_lag cycles after each rise (none below -100)
  task automatic hold_pulses(int p, int count, int express_lag, bit expect_flow);
    repeat (count) begin
      int prior;
      repeat (tx_rng[p].range(80, 400)) @(posedge core_clk);
      if (express_lag > -100 && express_lag < 0) begin
        send_tx(p, tx_frame(p, 1, tx_rng[p].range(MIN_FRAME_BYTES, 200)));
        repeat (-express_lag) @(posedge core_clk);
      end
      // A queued frame reaches the pins one cycle later than hold does
      if (express_lag == 0) begin
        send_tx(p, tx_frame(p, 1, tx_rng[p].range(MIN_FRAME_BYTES, 200)));
        @(posedge core_clk);
      end
      hold_next[p] = 1;
      if (express_lag > 0) begin
        repeat (express_lag) @(posedge core_clk);
        send_tx(p, tx_frame(p, 1, tx_rng[p].range(MIN_FRAME_BYTES, 200)));
      end
      repeat (60) @(posedge core_clk);
      prior = monitor[p].sent[TX_PRE_FRAMES];
      repeat (240) @(posedge core_clk);
      if (expect_flow && monitor[p].sent[TX_PRE_FRAMES] == prior)
        fail($sformatf("port %0d: hold stopped preemptable frames while preemption was not active", p));
      hold_next[p] = 0;
      repeat (64) @(posedge core_clk);
      retire_holds(p);
    end
  endtask

  task automatic test_hold();
    start_up();
    fork
      configure_active(0);
      configure_active(1);
      configure_active(2);
    join
    monitor[3].pre_mode = 0;

    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      tx_traffic_on[q] = 1;
      fork
        tx_pre_traffic(q, 300, 1500);
      join_none
    end
    fork
      tx_exp_traffic(0, 250, 700, MIN_FRAME_BYTES, 400);
    join_none
    fork
      hold_pulses(0, 7, -1000, 0);
      hold_pulses(1, 6, 0, 0);
      hold_pulses(2, 6, -3, 0);
      hold_pulses(3, 5, 2, 1);
    join
    drain(6000);
    finish_checks();
    check_all_counters();
  endtask

  // VERIFICATION

  bit responder_on [PORTS];
  int responder_skip [PORTS];

  // Link partner: answers every verify packet that the port sends
  task automatic responder(int p);
    int answered;
    answered = 0;
    forever begin
      if (monitor[p].verify_times.size() > answered) begin
        answered++;
        if (responder_on[p] && responder_skip[p] > 0) responder_skip[p]--;
        else if (responder_on[p]) send_rx(p, verify_packet(1));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_verify_packets(int p, int count, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (monitor[p].verify_times.size() < count && cycle < deadline) @(posedge core_clk);
    if (monitor[p].verify_times.size() < count)
      fail($sformatf("port %0d: %0d verify packets, waited for %0d", p, monitor[p].verify_times.size(), count));
  endtask

  task automatic verify_success_and_restart(int p);
    monitor[p].pre_mode = 2;
    write_ok(p, ADDRESS_VERIFY_TIME, 2);
    responder_on[p] = 1;
    responder_skip[p] = 1;
    set_control(p, 1, 0);
    wait_status(p, 2, 1, 4000);
    if (monitor[p].verify_times.size() != 2)
      fail($sformatf("port %0d: %0d verify packets before success, expected 2", p, monitor[p].verify_times.size()));
    monitor[p].pre_mode = 1;
    pre_active[p] = 1;

    // Preemptable traffic now starts with SMD-S and can be cut
    for (int k = 0; k < 3; k++) begin
      send_tx(p, tx_frame(p, 0, 1500));
      repeat (60) @(posedge core_clk);
      send_tx(p, tx_frame(p, 1, 100));
    end
    while (!pre_source[p].idle() || !exp_source[p].idle()) @(posedge core_clk);
    repeat (200) @(posedge core_clk);

    // Receive reset is link failure
    responder_on[p] = 0;
    monitor[p].pre_mode = 2;
    @(posedge rx_clk[p]);
    #0.2 rx_rst_n[p] = 0;
    rx_encoder[p].flush();
    rx_ref[p].abandon();
    repeat (20) @(posedge rx_clk[p]);
    #0.2 rx_rst_n[p] = 1;
    wait_verify_packets(p, 3, 2000);
    wait_status(p, 1, 0, 400);
    send_rx(p, verify_packet(1));
    wait_status(p, 2, 1, 2000);
    monitor[p].pre_mode = 1;
  endtask

  task automatic verify_failure(int p);
    real period;
    monitor[p].pre_mode = 0;
    write_ok(p, ADDRESS_VERIFY_TIME, 1);
    set_control(p, 1, 0);
    wait_verify_packets(p, 3, 4000);
    period = VERIFY_TICK_CYCLES * core_period_ns;
    for (int k = 1; k < 3; k++) begin
      real interval;
      interval = monitor[p].verify_times[k] - monitor[p].verify_times[k - 1];
      if (interval < period || interval > period + 150.0)
        fail($sformatf("port %0d: verify packets %0.1f ns apart, timer is %0.1f ns", p, interval, period));
      else note($sformatf("port %0d: verify packets %0.1f ns apart, timer %0.1f ns", p, interval, period));
    end
    repeat (int'(1.3 * VERIFY_TICK_CYCLES)) @(posedge core_clk);
    wait_status(p, 3, 0, 200);
    repeat (VERIFY_TICK_CYCLES) @(posedge core_clk);
    if (monitor[p].verify_times.size() != VERIFY_LIMIT)
      fail($sformatf("port %0d: %0d verify packets after failure", p, monitor[p].verify_times.size()));
  endtask

  task automatic verify_answers(int p);
    // No respond while pre_enable is 0
    monitor[p].pre_mode = 0;
    send_rx(p, verify_packet(0));
    repeat (400) @(posedge core_clk);
    if (monitor[p].respond_times.size() != 0) fail($sformatf("port %0d: respond sent while pre_enable is 0", p));

    configure_active(p);
    send_rx(p, verify_packet(0));
    repeat (400) @(posedge core_clk);
    if (monitor[p].respond_times.size() != 1)
      fail($sformatf("port %0d: %0d respond packets for one verify", p, monitor[p].respond_times.size()));

    // Respond and verify both due behind a burst of express frames: express, then respond, then verify
    set_control(p, 0, 0);
    monitor[p].pre_mode = 2;
    repeat (40) @(posedge core_clk);
    for (int k = 0; k < 3; k++) send_tx(p, tx_frame(p, 1, MAX_FRAME_BYTES));
    while (!exp_source[p].mid_frame()) @(posedge core_clk);
    fork
      set_control(p, 1, 0);
      send_rx(p, verify_packet(0));
    join
    while (!exp_source[p].idle()) @(posedge core_clk);
    repeat (600) @(posedge core_clk);
    if (monitor[p].respond_times.size() != 2 || monitor[p].verify_times.size() != 1)
      fail($sformatf("port %0d: %0d respond and %0d verify packets after the burst, expected 2 and 1", p,
                     monitor[p].respond_times.size(), monitor[p].verify_times.size()));
    else if (!(monitor[p].respond_times[1] < monitor[p].verify_times[0] &&
               monitor[p].last_express_at < monitor[p].respond_times[1]))
      fail($sformatf("port %0d: order after the burst is express %0.1f, respond %0.1f, verify %0.1f ns", p,
                     monitor[p].last_express_at, monitor[p].respond_times[1], monitor[p].verify_times[0]));
  endtask

  task automatic verify_enable_mid_frame(int p);
    frame_c first;
    frame_c second;
    monitor[p].pre_mode = 0;
    set_control(p, 0, 1);

    // Enabled inside a frame sent with SFD: the frame is never cut
    first = tx_frame(p, 0, MAX_FRAME_BYTES);
    send_tx(p, first);
    while (!first.started) @(posedge core_clk);
    while (pre_source[p].words_taken < first.global_word + 20) @(posedge core_clk);
    monitor[p].pre_mode = 2;
    fork
      set_control(p, 1, 1);
      send_tx(p, tx_frame(p, 1, 100));
    join
    wait_status(p, 4, 1, 600);
    while (!pre_source[p].idle() || !exp_source[p].idle()) @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    monitor[p].pre_mode = 1;

    // Disabled while a frame started with SMD-S is cut: it keeps its SMD-C fragments
    second = tx_frame(p, 0, MAX_FRAME_BYTES);
    send_tx(p, second);
    while (!second.started) @(posedge core_clk);
    while (pre_source[p].words_taken < second.global_word + 10) @(posedge core_clk);
    send_tx(p, tx_frame(p, 1, MAX_FRAME_BYTES));
    while (!exp_source[p].mid_frame()) @(posedge core_clk);
    repeat (30) @(posedge core_clk);
    monitor[p].pre_mode = 2;
    set_control(p, 0, 1);
    send_tx(p, tx_frame(p, 0, 300));
    send_tx(p, tx_frame(p, 1, 80));
    while (!pre_source[p].idle() || !exp_source[p].idle()) @(posedge core_clk);
    wait_status(p, 0, 0, 2000);
  endtask

  // A verify packet from the partner is answered and not taken for a respond, damaged respond packets are
  // ignored, and a good respond ends verification with success
  task automatic verify_handshake(int p);
    packet_c packet;
    int responds;
    responder_on[p] = 0;
    monitor[p].pre_mode = 2;
    pre_active[p] = 0;
    set_control(p, 0, 0);
    wait_status(p, 0, 0, 400);
    write_ok(p, ADDRESS_VERIFY_TIME, 3);
    responds = monitor[p].respond_times.size();
    set_control(p, 1, 0);
    wait_status(p, 1, 0, 400);

    send_rx(p, verify_packet(0));
    packet = verify_packet(0);
    packet.start_lane = 8;
    send_rx(p, packet);
    packet = verify_packet(1);
    corrupt_check(packet);
    send_rx(p, packet);
    packet = verify_packet(1);
    void'(packet.body.pop_front());
    send_rx(p, packet);
    packet = verify_packet(1);
    packet.body[20] = 8'h40;
    send_rx(p, packet);
    while (rx_encoder[p].backlog() > 0) @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    expect_register(p, ADDRESS_STATUS, 1, "STATUS after two verify and three damaged respond packets");
    if (monitor[p].respond_times.size() != responds + 2)
      fail($sformatf("port %0d: %0d respond packets for two verify packets", p, monitor[p].respond_times.size() - responds));

    // A good respond in lane 8 ends with its /T/ in lane 0
    packet = verify_packet(1);
    packet.start_lane = 8;
    send_rx(p, packet);
    wait_status(p, 2, 1, 1000);
    pre_active[p] = 1;
  endtask

  task automatic test_verify();
    start_up();
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        responder(q);
      join_none
    end
    fork
      verify_success_and_restart(0);
      verify_failure(1);
      verify_answers(2);
      verify_enable_mid_frame(3);
    join
    fork
      verify_handshake(0);
      verify_handshake(1);
      verify_handshake(2);
      verify_handshake(3);
    join
    drain(3000);
    finish_checks();
    check_all_counters();
  endtask

  // VERIFY_TIME lowered below the count of a running timer: the next verify packet goes out at once
  task automatic verify_time_lowered(int p);
    int first_time;
    int lowered;
    real unit;
    real written_at;
    real wait_ns;
    real interval;
    monitor[p].pre_mode = 0;
    unit = VERIFY_TICK_CYCLES * core_period_ns;
    first_time = tx_rng[p].range(4, 6);
    lowered = tx_rng[p].range(1, 2);
    write_ok(p, ADDRESS_VERIFY_TIME, first_time);
    set_control(p, 1, 0);
    wait_verify_packets(p, 1, 400);

    // Written between the new value and the old one, in hundredths of a unit
    wait_ns = unit * tx_rng[p].range(100 * lowered + 20, 100 * first_time - 60) / 100.0;
    #(monitor[p].verify_times[0] + wait_ns - $realtime);
    written_at = $realtime;
    note($sformatf("port %0d: VERIFY_TIME %0d lowered to %0d %0.2f units after the first verify packet", p,
                   first_time, lowered, wait_ns / unit));
    write_ok(p, ADDRESS_VERIFY_TIME, lowered);
    wait_verify_packets(p, 2, 400);
    if (monitor[p].verify_times.size() >= 2) begin
      if (monitor[p].verify_times[1] < written_at || monitor[p].verify_times[1] > $realtime)
        fail($sformatf("port %0d: second verify packet at %0.1f ns, VERIFY_TIME written from %0.1f ns", p,
                       monitor[p].verify_times[1], written_at));
    end

    // The new value holds for the next wait too, then verification fails
    wait_verify_packets(p, 3, int'(1.5 * lowered * VERIFY_TICK_CYCLES));
    if (monitor[p].verify_times.size() >= 3) begin
      interval = monitor[p].verify_times[2] - monitor[p].verify_times[1];
      if (interval < lowered * unit || interval > lowered * unit + 150.0)
        fail($sformatf("port %0d: verify packets %0.1f ns apart, timer is %0.1f ns", p, interval, lowered * unit));
    end
    repeat (int'((lowered + 0.3) * VERIFY_TICK_CYCLES)) @(posedge core_clk);
    wait_status(p, 3, 0, 200);
    if (monitor[p].verify_times.size() != VERIFY_LIMIT)
      fail($sformatf("port %0d: %0d verify packets after failure", p, monitor[p].verify_times.size()));
  endtask

  task automatic test_verify_time();
    start_up();
    fork
      verify_time_lowered(0);
      verify_time_lowered(1);
      verify_time_lowered(2);
      verify_time_lowered(3);
    join
    drain(3000);
    finish_checks();
    check_all_counters();
  endtask


  // RESETS

  // The next word offered on a transmit stream is taken within a bound after a reset ends
  task automatic expect_ready_after_reset(int p, string what);
    int waited;
    waited = 0;
    while (!(tx_exp_ready[p] === 1'b1 && tx_pre_ready[p] === 1'b1) && waited < 40) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 40) fail($sformatf("port %0d: transmit ready still 0 40 cycles after the %s", p, what));
    else note($sformatf("port %0d: transmit ready back %0d core cycles after the %s ended", p, waited, what));
  endtask

  task automatic transmit_reset(int p);
    longint deadline;
    int discards;
    deadline = cycle + 3000;
    while (cycle < deadline && !(exp_source[p].mid_frame() && exp_source[p].words_left() > 8 &&
                              pre_source[p].mid_frame() && pre_source[p].words_left() > 8))
      @(posedge core_clk);
    if (cycle >= deadline) fail($sformatf("port %0d: no point with both transmit streams inside frames", p));
    discards = 2;

    #0.17 tx_rst_n[p] = 0;
    monitor[p].mark_in_flight();
    monitor[p].transmit_reset();
    exp_source[p].discards++;
    pre_source[p].discards++;
    slack[p][TX_EXP_FRAMES]++;
    slack[p][TX_PRE_FRAMES]++;
    slack[p][TX_FRAGMENTS]++;
    repeat (30) @(posedge tx_clk[p]);
    #0.05 tx_rst_n[p] = 1;
    repeat (5) @(posedge core_clk);
    expect_ready_after_reset(p, "transmit reset");
    repeat (2) @(posedge tx_clk[p]);
    monitor[p].transmit_reset_done();
    note($sformatf("port %0d: transmit reset with %0d open input frames", p, discards));
  endtask

  task automatic receive_reset(int p, bit early = 0);
    frame_c express;
    frame_c open_frame;
    frame_c after;
    packet_c packets[$];
    int cuts[$];
    rx_traffic_on[p] = 0;
    while (rx_encoder[p].backlog() > 0) @(posedge core_clk);

    // A preemptable frame left open, then an express frame in flight when the reset comes
    open_frame = rx_frame(p, 0, 600);
    cuts = '{128};
    fragment_packets(open_frame, partner_index[p], cuts, packets);
    partner_index[p] = (partner_index[p] + 1) % 4;
    send_rx(p, packets[0]);
    express = rx_frame(p, 1, 1500);
    send_rx(p, express_packet(express));
    while (rx_encoder[p].popped / 16 < rx_ref[p].exp_q[rx_ref[p].exp_q.size() - 1].first_word + 40) @(posedge rx_clk[p]);
    #0.1 rx_rst_n[p] = 0;
    rx_encoder[p].flush();
    rx_ref[p].abandon();
    rx_ref[p].exp_q[rx_ref[p].exp_q.size() - 1].must_error = 1;
    rx_ref[p].counters[RX_EXP_FRAMES]--;
    rx_ref[p].counters[RX_EXP_ERRORS]++;
    repeat (20) @(posedge rx_clk[p]);
    #0.1 rx_rst_n[p] = 1;

    // The /S/ word is driven after the fourth receive edge and sampled at the fifth, the first after the reset ends.
    // An early packet has its /S/ sampled at the fourth edge, still inside the reset, so it must never arrive.
    if (early) begin
      repeat (3) @(posedge rx_clk[p]);
      #0.1;
      rx_encoder[p].add(rx_express(p, 200));
    end else begin
      repeat (4) @(posedge rx_clk[p]);
      #0.1;
    end
    send_rx(p, rx_express(p, 200));
    send_rx(p, packets[1]);
    repeat (40) @(posedge core_clk);
    rx_traffic_on[p] = 1;
    fork
      rx_traffic(p, 40, 1200);
    join_none
  endtask

  task automatic reconfigure(int p);
    wait_status(p, 0, 0, 400);
    if (p == 2) begin
      write_ok(p, ADDRESS_VERIFY_TIME, 1);
      set_control(p, 1, 0);
      wait_status(p, 2, 1, 4000);
    end else configure_active(p, 0);
  endtask

  task automatic configuration_reset();
    axi_op op;
    for (int p = 0; p < PORTS; p++) while (axi[p].busy()) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      monitor[p].pre_mode = 2;
      pre_active[p] = 0;
    end
    #0.21 cfg_rst_n = 0;
    repeat (10) @(posedge core_clk);
    op = new;
    op.write = 1;
    op.address = ADDRESS_VERIFY_TIME;
    op.data = 32'd77;
    axi[0].writes.push_back(op);
    repeat (30) @(posedge core_clk);
    #0.33 cfg_rst_n = 1;
    while (!op.done) @(posedge core_clk);
    if (op.response != RESP_OKAY) fail("AXI write in the first cycle after the configuration reset was refused");
    expect_register(0, ADDRESS_VERIFY_TIME, 77, "VERIFY_TIME written after the configuration reset");
    for (int p = 1; p < PORTS; p++) begin
      expect_register(p, ADDRESS_CONTROL, 0, "CONTROL after the configuration reset");
      expect_register(p, ADDRESS_VERIFY_TIME, 32'(VERIFY_TIME_RESET), "VERIFY_TIME after the configuration reset");
    end
    fork
      reconfigure(0);
      reconfigure(1);
      reconfigure(2);
      reconfigure(3);
    join
    for (int p = 0; p < PORTS; p++) monitor[p].pre_mode = 2;
  endtask

  task automatic core_reset();
    for (int p = 0; p < PORTS; p++) partner_no_cuts[p] = 1;
    repeat (500) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      monitor[p].lenient = 1;
      monitor[p].pre_mode = 2;
      monitor[p].mark_in_flight();
      pre_active[p] = 0;
      uncertain_until[p] = rx_encoder[p].popped / 16 + 120;
      foreach (rx_ref[p].exp_q[i]) begin
        rx_ref[p].exp_q[i].may_drop = 1;
        rx_ref[p].exp_q[i].may_error = 1;
      end
      foreach (rx_ref[p].pre_q[i]) rx_ref[p].pre_q[i].may_drop = 1;
    end
    #0.27 core_rst_n = 0;
    repeat (40) @(posedge core_clk);
    #0.31 core_rst_n = 1;

    // The line is idle by now and the merge starts over, so the monitor does too
    for (int p = 0; p < PORTS; p++) begin
      monitor[p].drop_open();
      monitor[p].next_index = 0;
      monitor[p].deficits = 8'hFF;
      monitor[p].have_terminate = 0;
      if (monitor[p].in_packet) fail($sformatf("port %0d tx: packet still open on the line when the core reset ends", p));
    end
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        rx_ref[p].counters[i] = 0;
        monitor[p].sent[i] = 0;
        monitor[p].loose[i] = 0;
        slack[p][i] = 0;
      end
      rx_ref[p].abandon();
      exp_source[p].discards = 0;
      pre_source[p].discards = 0;
      holds_expected[p] = 0;
    end
    rx_counts_observed = 1;
    repeat (3) @(posedge core_clk);
    fork
      expect_ready_after_reset(0, "core reset");
      expect_ready_after_reset(1, "core reset");
      expect_ready_after_reset(2, "core reset");
      expect_ready_after_reset(3, "core reset");
    join
    repeat (60) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      monitor[p].lenient = 0;
      foreach (rx_ref[p].pre_q[i]) rx_ref[p].pre_q[i].may_drop = 1;
    end
    repeat (400) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) partner_no_cuts[p] = 0;
    for (int p = 0; p < PORTS; p++) uncertain_until[p] = -1;
  endtask

  task automatic test_resets();
    start_up();
    for (int p = 0; p < PORTS; p++) uncertain_until[p] = -1;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        responder(q);
      join_none
    end
    responder_on[2] = 1;
    fork
      configure_active(0);
      configure_active(1);
      begin
        write_ok(2, ADDRESS_VERIFY_TIME, 1);
        set_control(2, 1, 0);
        wait_status(2, 2, 1, 4000);
        monitor[2].pre_mode = 2;
      end
      configure_active(3);
    join

    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      rx_traffic_on[q] = 1;
      tx_traffic_on[q] = 1;
      fork
        rx_traffic(q, 40, 1200);
        tx_pre_traffic(q, 500, 1500);
        tx_exp_traffic(q, 150, 300, 600, 1000);
      join_none
    end
    repeat (400) @(posedge core_clk);
    fork
      transmit_reset(0);
      transmit_reset(1);
      transmit_reset(2);
      transmit_reset(3);
    join
    repeat (300) @(posedge core_clk);
    fork
      receive_reset(0);
      receive_reset(1);
      receive_reset(2);
      receive_reset(3);
    join
    wait_verify_packets(2, 2, 3000);
    wait_status(2, 2, 1, 3000);
    repeat (300) @(posedge core_clk);
    fork
      receive_reset(0, 1);
      receive_reset(1, 1);
      receive_reset(2, 1);
      receive_reset(3, 1);
    join
    wait_verify_packets(2, 3, 3000);
    wait_status(2, 2, 1, 3000);
    repeat (300) @(posedge core_clk);
    configuration_reset();
    repeat (300) @(posedge core_clk);
    drain(6000);
    finish_checks();
    check_all_counters();

    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      rx_traffic_on[q] = 1;
      tx_traffic_on[q] = 1;
      fork
        rx_traffic(q, 40, 1200);
        tx_pre_traffic(q, 500, 1500);
        tx_exp_traffic(q, 150, 300, 200, 1000);
      join_none
    end
    repeat (300) @(posedge core_clk);
    core_reset();
    for (int p = 0; p < PORTS; p++) if (p != 2) configure_active(p, 0);
    repeat (600) @(posedge core_clk);
    drain(6000);
    finish_checks();
    check_all_counters();
  endtask


  // RECEIVE CHECKS

  function automatic void corrupt_check(packet_c packet);
    int last;
    last = packet.body.size() - 1;
    packet.body[last] = packet.body[last] ^ 8'h01;
  endfunction

  function automatic packet_c with_header(packet_c packet, bit [55:0] header);
    packet.header = header;
    return packet;
  endfunction

  // Build one preemptable frame's packets without sending them
  function automatic void pre_packets(int p, frame_c frame, int cuts[$], ref packet_c packets[$]);
    packets.delete();
    fragment_packets(frame, partner_index[p], cuts, packets);
    partner_index[p] = (partner_index[p] + 1) % 4;
  endfunction

  task automatic receive_assembly(int p);
    packet_c packets[$];
    packet_c open_packet;
    int index;

    // Good frame in three fragments with express frames between them
    partner_preemptable(p, rx_frame(p, 0, 400), '{128, 256}, 1);

    // Bad mCRC, then its continuation finds no open frame
    pre_packets(p, rx_frame(p, 0, 300), '{104}, packets);
    corrupt_check(packets[0]);
    send_rx(p, packets[0]);
    send_rx(p, packets[1]);

    // Bad FCS on the last fragment
    pre_packets(p, rx_frame(p, 0, 300), '{96, 200}, packets);
    corrupt_check(packets[2]);
    foreach (packets[i]) send_rx(p, packets[i]);

    // Wrong fragment count, then the rest finds no open frame
    pre_packets(p, rx_frame(p, 0, 300), '{96, 200}, packets);
    index = (partner_index[p] + 3) % 4;
    packets[1].header = header_continue(index, 1);
    foreach (packets[i]) send_rx(p, packets[i]);

    // Repeated fragment count
    pre_packets(p, rx_frame(p, 0, 400), '{96, 200, 304}, packets);
    index = (partner_index[p] + 3) % 4;
    packets[2].header = header_continue(index, 0);
    foreach (packets[i]) send_rx(p, packets[i]);

    // SMD-C of another index
    pre_packets(p, rx_frame(p, 0, 300), '{120}, packets);
    index = (partner_index[p] + 3) % 4;
    packets[1].header = header_continue((index + 1) % 4, 0);
    foreach (packets[i]) send_rx(p, packets[i]);

    // SMD-S while a frame is open: the old frame is lost, the new one arrives
    pre_packets(p, rx_frame(p, 0, 300), '{120}, packets);
    open_packet = packets[0];
    send_rx(p, open_packet);
    partner_preemptable(p, rx_frame(p, 0, 250), '{}, 0);

    // SMD-C with no frame open
    send_rx(p, with_header(rx_express(p, 100), header_continue(2, 0)));

    // Smallest fragments, largest frame, count wrapping past 3, an oversized frame
    partner_preemptable(p, rx_frame(p, 0, 120), '{60}, 1);
    partner_preemptable(p, rx_frame(p, 0, MAX_FRAME_BYTES), '{504, 1000, 1496}, 1);
    partner_preemptable(p, rx_frame(p, 0, 1000), '{128, 256, 384, 512, 640, 768}, 0);
    partner_preemptable(p, rx_frame(p, 0, MAX_FRAME_BYTES + 16), '{1000}, 0);
    partner_preemptable(p, rx_frame(p, 0, MIN_FRAME_BYTES), '{}, 0);
    for (int k = 0; k < 5; k++) partner_preemptable(p, rx_frame(p, 0, 64 + 40 * k), '{}, 0);

  endtask

  task automatic receive_delimiters(int p);
    packet_c packet;
    // A bad preamble byte in each position, unknown delimiters, a bad count byte
    for (int k = 0; k < 6; k++) begin
      packet = rx_express(p, 80);
      packet.header[8*k +: 8] = 8'h57;
      send_rx(p, packet);
    end
    send_rx(p, with_header(rx_express(p, 80), {8'h00, {6{PREAMBLE}}}));
    send_rx(p, with_header(rx_express(p, 80), {8'hAB, {6{PREAMBLE}}}));
    send_rx(p, with_header(rx_express(p, 80), {SMD_C[1], {6{PREAMBLE}}}));
    send_rx(p, with_header(rx_express(p, 80), {8'h00, SMD_C[0], {5{PREAMBLE}}}));

    // Express frames: smallest, largest, too long, bad FCS, /E/, a new /S/ before /T/
    send_rx(p, rx_express(p, MIN_FRAME_BYTES));
    send_rx(p, rx_express(p, MAX_FRAME_BYTES));
    send_rx(p, rx_express(p, MAX_FRAME_BYTES + 10));
    packet = rx_express(p, 300);
    corrupt_check(packet);
    send_rx(p, packet);
    packet = rx_express(p, 61);
    packet.body[0] ^= 8'h80;
    send_rx(p, packet);
    packet = rx_express(p, 300);
    packet.error_at = 150;
    send_rx(p, packet);
    packet = rx_express(p, 300);
    packet.error_at = 302;
    send_rx(p, packet);
    packet = rx_express(p, 300);
    packet.terminated = 0;
    void'(packet.body.pop_back());
    send_rx(p, packet);
    send_rx(p, rx_express(p, 300));

    // Verify packets that do not check are ignored, and with pre_enable 0 none is answered
    packet = verify_packet(0);
    void'(packet.body.pop_front());
    send_rx(p, packet);
    packet = verify_packet(0);
    packet.body[10] = 8'h01;
    send_rx(p, packet);
    packet = verify_packet(0);
    corrupt_check(packet);
    send_rx(p, packet);
    send_rx(p, verify_packet(0));
    send_rx(p, verify_packet(1));
    send_rx(p, rx_express(p, 100));
  endtask

  // /T/ on every lane with the next /S/ as soon as allowed, in the same word where it fits
  task automatic receive_lanes(int p);
    packet_c packet;
    for (int length = MIN_FRAME_BYTES; length < MIN_FRAME_BYTES + 32; length++) begin
      packet = rx_express(p, length);
      packet.short_gap = 1;
      send_rx(p, packet);
    end
    for (int length = MIN_FRAME_BYTES; length < MIN_FRAME_BYTES + 32; length++) begin
      packet_c packets[$];
      pre_packets(p, rx_frame(p, 0, length), '{}, packets);
      packets[0].short_gap = 1;
      send_rx(p, packets[0]);
      packet = rx_express(p, 1000 + length);
      packet.short_gap = 1;
      send_rx(p, packet);
    end

    // All-idle words are never written to the receive FIFO, so packets with such words inside arrive whole. A
    // frame in lane 8 takes them after its header, straight behind a 72-byte frame in lane 0.
    for (int words = 1; words <= 3; words++) begin
      packet_c packets[$];
      pre_packets(p, rx_frame(p, 0, 72), '{}, packets);
      packets[0].start_lane = 0;
      send_rx(p, packets[0]);
      pre_packets(p, rx_frame(p, 0, 200 + words), '{}, packets);
      packets[0].start_lane = 8;
      packets[0].idle_words = words;
      send_rx(p, packets[0]);
    end
    packet = rx_express(p, 300);
    packet.idle_words = 2;
    send_rx(p, packet);

    // /E/ inside a fragment: the frame is lost, with no stated counter
    begin
      packet_c packets[$];
      pre_packets(p, rx_frame(p, 0, 300), '{120}, packets);
      packets[1].error_at = 30;
      foreach (packets[i]) send_rx(p, packets[i]);
      slack[p][RX_PRE_FCS_ERRORS]++;
      partner_preemptable(p, rx_frame(p, 0, 200), '{}, 0);
    end
  endtask

  task automatic receive_fragment_lanes(int p);
    for (int k = 0; k < 16; k++) begin
      packet_c packets[$];
      packet_c packet;
      pre_packets(p, rx_frame(p, 0, 700 + k), '{64 + k, 200 + 3 * k, 420}, packets);
      foreach (packets[i]) begin
        packets[i].short_gap = k % 2;
        send_rx(p, packets[i]);
        if (i < 2) begin
          packet = rx_express(p, MIN_FRAME_BYTES + k);
          packet.short_gap = 1;
          send_rx(p, packet);
        end
      end
    end
  endtask

  task automatic receive_case(int p, int which);
    case (which)
      0: receive_assembly(p);
      1: receive_delimiters(p);
      2: receive_lanes(p);
      default: receive_fragment_lanes(p);
    endcase
  endtask

  // Every case on every port, each port starting with another one
  task automatic test_receive();
    start_up();
    configure_active(3);
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < PORTS; p++) receive_case(p, (p + k) % 4);
    drain(30000);
    finish_checks();
    // Port 3 has pre_enable set, so it answers the one good verify packet of its delimiter case
    for (int p = 0; p < PORTS; p++)
      if (monitor[p].respond_times.size() != (p == 3 ? 1 : 0))
        fail($sformatf("port %0d: %0d respond packets sent", p, monitor[p].respond_times.size()));
    check_all_counters();
  endtask

  // SHORT PACKETS

  typedef struct {
    int kind;
    int lane;
    int bytes;
  } short_case_t;

  // Kind 0 to 4: SFD, SMD-S, SMD-V, SMD-R, SMD-C with the count that the open frame expects
  function automatic packet_c short_packet(int p, int kind, int lane, int bytes, int index, int count);
    packet_c packet;
    packet = new;
    case (kind)
      0: packet.header = header_express();
      1: packet.header = header_start(rx_rng[p].range(0, 3));
      2: packet.header = header_verify();
      3: packet.header = header_respond();
      default: packet.header = header_continue(index, count);
    endcase
    repeat (bytes) packet.body.push_back(8'(rx_rng[p].next()));
    packet.start_lane = lane;
    return packet;
  endfunction

  // Each case goes between two fragments of an open preemptable frame, which must arrive whole
  task automatic short_start_cases(int p, short_case_t cases[$]);
    while (cases.size() > 0) begin
      frame_c frame;
      packet_c packets[$];
      int cuts[$];
      int at;
      int index;
      frame = rx_frame(p, 0, rx_rng[p].range(400, 1200));
      at = 0;
      while (frame.data.size() - at >= 124 && cuts.size() < 3) begin
        at = 8 * rx_rng[p].range((at + 64 + 7) / 8, (at + 64 + 7) / 8 + 20);
        if (at > frame.data.size() - 60) break;
        cuts.push_back(at);
      end
      pre_packets(p, frame, cuts, packets);
      index = (partner_index[p] + 3) % 4;
      foreach (packets[k]) begin
        if (k > 0) begin
          repeat (rx_rng[p].range(1, 3)) begin
            short_case_t pick;
            if (cases.size() == 0) break;
            pick = cases.pop_front();
            send_rx(p, short_packet(p, pick.kind, pick.lane, pick.bytes, index, (k - 1) % 4));
          end
          if (rx_rng[p].chance(30)) send_rx(p, rx_express(p, rx_rng[p].range(60, 200)));
        end
        send_rx(p, packets[k]);
      end
    end
  endtask

  // A packet whose /T/ lies in lanes 0 to 4 of the word after its start is an SMD error, with /S/ in lane 8
  // (0 to 4 data bytes) as in lane 0 (8 to 12), and a lane 0 start with its /T/ in the start word too
  task automatic test_short_start8();
    short_case_t cases[$];
    short_case_t shares [PORTS][$];
    start_up();
    for (int kind = 0; kind < 5; kind++) begin
      for (int bytes = 0; bytes <= 4; bytes++) cases.push_back('{kind, 8, bytes});
      for (int bytes = 0; bytes <= 12; bytes++) cases.push_back('{kind, 0, bytes});
    end
    for (int i = cases.size() - 1; i > 0; i--) begin
      int j;
      short_case_t swap;
      j = rng.range(0, i);
      swap = cases[i];
      cases[i] = cases[j];
      cases[j] = swap;
    end
    foreach (cases[i]) shares[i % PORTS].push_back(cases[i]);
    for (int p = 0; p < PORTS; p++) short_start_cases(p, shares[p]);
    drain(20000);
    finish_checks();
    check_all_counters();
  endtask

  // STALLS

  // rx_exp_ready low 8 cycles in every 24, all frames arrive
  task automatic short_stalls(int p, int cycles);
    longint deadline;
    deadline = cycle + cycles;
    while (cycle < deadline) begin
      exp_stall[p] <= 8;
      repeat (24) @(posedge core_clk);
    end
  endtask

  // rx_exp_ready low 40 cycles inside a long frame: it ends with error and is counted
  task automatic long_stalls(int p, int count);
    repeat (count) begin
      frame_c target;
      target = null;
      while (target == null) begin
        @(posedge core_clk);
        if (exp_check[p].in_frame && exp_check[p].data.size() >= 160 && exp_check[p].queue_size() > 0) begin
          target = exp_check[p].queue_head();
          if (target.data.size() < 1000) target = null;
        end
      end
      if (!target.must_error) begin
        target.must_error = 1;
        target.overflow_window = 1;
        rx_ref[p].counters[RX_EXP_FRAMES]--;
        rx_ref[p].counters[RX_EXP_OVERFLOWS]++;
      end
      foreach (rx_ref[p].exp_q[i]) begin
        if (rx_ref[p].exp_q[i] != target && rx_ref[p].exp_q[i].first_word <= rx_encoder[p].popped / 16 + 60) begin
          rx_ref[p].exp_q[i].overflow_window = 1;
          rx_ref[p].exp_q[i].may_drop = 1;
          rx_ref[p].exp_q[i].may_error = 1;
        end
      end
      exp_stall[p] <= 40;
      repeat (400) @(posedge core_clk);
    end
  endtask

  // rx_pre_ready low for 200 cycles under sustained preemptable traffic, four times
  task automatic preemptable_stalls(int p);
    repeat (4) begin
      repeat (300) @(posedge core_clk);
      pre_stall[p] <= 200;
      repeat (250) @(posedge core_clk);
    end
  endtask

  // rx_pre_ready low for 1 to 5 cycles at 8 phases of a stream of 1,000-byte frames
  task automatic preemptable_short_stalls(int p);
    for (int length = 1; length <= 5; length++) begin
      for (int phase = 0; phase < 8; phase++) begin
        repeat (9 + phase) @(posedge core_clk);
        pre_stall[p] <= length;
        repeat (length + 1) @(posedge core_clk);
      end
    end
  endtask

  // Frames offered while rx_pre_ready is 0 until the buffer or the descriptor store is full
  task automatic preemptable_overflow(int p, int frames, int length, int stall);
    int arrived;
    int before_good;
    while (rx_encoder[p].backlog() > 0 || !only_droppable(p)) @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    before_good = pre_check[p].good_frames;
    pre_stall[p] <= stall;
    @(posedge core_clk);
    repeat (frames) begin
      partner_preemptable(p, rx_frame(p, 0, length), '{}, 0);
      rx_ref[p].pre_q[rx_ref[p].pre_q.size() - 1].may_drop = 1;
    end
    while (pre_stall[p] > 0 || rx_encoder[p].backlog() > 0) @(posedge core_clk);
    repeat (800) @(posedge core_clk);
    arrived = pre_check[p].good_frames - before_good;
    rx_ref[p].counters[RX_PRE_FRAMES] -= frames - arrived;
    rx_ref[p].counters[RX_PRE_DROPS] += frames - arrived;
    if (arrived == frames) fail($sformatf("port %0d: all %0d frames of %0d bytes kept while rx_pre_ready was 0", p, frames, length));
    note($sformatf("port %0d: %0d of %0d preemptable frames of %0d bytes kept while rx_pre_ready was 0 for %0d cycles",
                   p, arrived, frames, length, stall));
  endtask

  task automatic transmit_gaps(int p);
    frame_c frame;
    for (int k = 0; k < 4; k++) begin
      bit express;
      express = k % 2;
      frame = tx_frame(p, express, 1000);
      frame.gap_after = 20;
      frame.gap_cycles = 2;
      send_tx(p, frame);
      frame = tx_frame(p, express, 600);
      send_tx(p, frame);
      frame = tx_frame(p, express, 1000);
      frame.gap_after = 20;
      frame.gap_cycles = 20;
      frame.abort_expected = 1;
      send_tx(p, frame);
      send_stray(p, express, 3);
      frame = tx_frame(p, express, 300);
      frame.error = 1;
      send_tx(p, frame);
      send_tx(p, tx_frame(p, express, 200));
      while (!exp_source[p].idle() || !pre_source[p].idle()) @(posedge core_clk);
      repeat (100) @(posedge core_clk);
    end
  endtask

  task automatic wait_transmit_idle(int p);
    while (!exp_source[p].idle() || !pre_source[p].idle()) @(posedge core_clk);
    repeat (100) @(posedge core_clk);
  endtask

  // Frames ended with error, gaps among a frame's first words, and a gap in an express frame that preempts
  task automatic transmit_errors(int p);
    frame_c frame;
    frame_c preempted;
    int fragments;

    // Lengths in steps of one byte, so that /E/ meets every lane
    for (int express = 0; express < 2; express++) begin
      for (int length = 64; length < 96; length++) begin
        frame = tx_frame(p, express, length);
        frame.error = 1;
        send_tx(p, frame);
      end
      wait_transmit_idle(p);
    end
    if (monitor[p].error_lanes != 16'hFFFF)
      fail($sformatf("port %0d: /E/ of frames sent with error met lanes %b only", p, monitor[p].error_lanes));

    // Long gaps among a frame's first words end it, and the rest of it is discarded without a count
    for (int at = 1; at <= 4; at++) begin
      frame = tx_frame(p, at % 2, 300);
      frame.gap_after = at;
      frame.gap_cycles = 24;
      frame.abort_expected = 1;
      send_tx(p, frame);
      send_tx(p, tx_frame(p, at % 2, 100));
      wait_transmit_idle(p);
    end

    // Short gaps among a frame's first words may end it
    for (int at = 2; at <= 8; at += 2) begin
      for (int gap = 3; gap <= 9; gap += 3) begin
        frame = tx_frame(p, (at + gap) % 2, 400);
        frame.gap_after = at;
        frame.gap_cycles = gap;
        frame.may_error = 1;
        send_tx(p, frame);
        wait_transmit_idle(p);
      end
    end

    // Gaps before the end word, whose check sequence then waits for the FCS. The FIFO may run dry and
    // the line end the frame, so the words that follow must be dropped.
    for (int k = 0; k < 24; k++) begin
      frame = tx_frame(p, k % 2, 498 + k % 8);
      frame.gap_after = frame.words() - 1;
      frame.gap_cycles = 7 + k / 8;
      frame.may_error = 1;
      send_tx(p, frame);
      wait_transmit_idle(p);
    end

    // Gaps of 1 to 16 cycles before the end word, so that it also comes just as the merge runs out of words.
    // The frame goes whole or ends with /E/, one sent with error never leaves without /E/, and the stray run
    // behind a preemptable one counts once in TX_DISCARDS.
    for (int gap = 1; gap <= 16; gap++) begin
      for (int kind = 0; kind < 3; kind++) begin
        frame = tx_frame(p, kind < 2, 498 + gap % 8);
        frame.gap_after = frame.words() - 1;
        frame.gap_cycles = gap;
        frame.may_error = 1;
        frame.error = kind == 1;
        send_tx(p, frame);
        if (kind == 2) send_stray(p, 0, 2);
        while (!exp_source[p].idle() || !pre_source[p].idle()) @(posedge core_clk);
        repeat (30) @(posedge core_clk);
      end
    end

    // The express frame ends with /E/, and the frame that it cut goes on
    fragments = monitor[p].sent[TX_FRAGMENTS];
    preempted = tx_frame(p, 0, 1500);
    send_tx(p, preempted);
    while (!preempted.started) @(posedge core_clk);
    while (pre_source[p].words_taken < preempted.global_word + 12) @(posedge core_clk);
    frame = tx_frame(p, 1, 1000);
    frame.gap_after = 20;
    frame.gap_cycles = 24;
    frame.abort_expected = 1;
    send_tx(p, frame);
    wait_transmit_idle(p);
    if (monitor[p].sent[TX_FRAGMENTS] == fragments) fail($sformatf("port %0d: the express frame with a gap cut nothing", p));
  endtask

  // rx_exp_ready low under a burst of short express frames: once the buffer is full, frames that start are
  // discarded whole, and every frame lost counts in RX_EXP_OVERFLOWS
  task automatic express_overflow(int p, int frames, int stall);
    int missing;
    while (rx_encoder[p].backlog() > 0 || !only_droppable(p)) @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    missing = exp_check[p].missing_frames;
    exp_stall[p] <= stall;
    @(posedge core_clk);
    repeat (frames) begin
      frame_c expected;
      send_rx(p, rx_express(p, rx_rng[p].range(MIN_FRAME_BYTES, 200)));
      expected = rx_ref[p].exp_q[rx_ref[p].exp_q.size() - 1];
      expected.overflow_window = 1;
      expected.may_drop = 1;
      expected.may_error = 1;
    end
    send_rx(p, rx_express(p, 300));
    while (exp_stall[p] > 0 || rx_encoder[p].backlog() > 0) @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    missing = exp_check[p].missing_frames - missing;
    if (missing == 0) fail($sformatf("port %0d: no express frame discarded while rx_exp_ready was 0 for %0d cycles", p, stall));
    note($sformatf("port %0d: %0d of %0d express frames discarded whole while rx_exp_ready was 0 for %0d cycles",
                   p, missing, frames, stall));
  endtask

  // Clear every counter of a quiet port, which then counts from zero
  task automatic clear_counters(int p);
    for (int i = 0; i < COUNTERS; i++) write_ok(p, ADDRESS_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF);
    for (int i = 0; i < COUNTERS; i++) begin
      rx_ref[p].counters[i] = 0;
      monitor[p].sent[i] = 0;
      monitor[p].loose[i] = 0;
      slack[p][i] = 0;
    end
    rx_ref[p].oversize_frames = 0;
    holds_expected[p] = 0;
    exp_source[p].discards = 0;
    pre_source[p].discards = 0;
  endtask

  // Every port again, counting from cleared counters
  task automatic overflow_and_errors(int p);
    clear_counters(p);
    fork
      begin
        express_overflow(p, 16, 150);
        preemptable_overflow(p, 6, MAX_FRAME_BYTES, 1100);
      end
      transmit_errors(p);
    join
  endtask

  task automatic test_stalls();
    start_up();
    fork
      configure_active(0);
      configure_active(1);
      configure_active(2);
      configure_active(3);
    join
    rx_traffic_on[0] = 1;
    rx_traffic_on[1] = 1;
    rx_traffic_on[2] = 1;
    fork
      rx_traffic(0, 60, 1500);
      rx_traffic(1, 50, 1500);
      rx_traffic(2, 0, 1500);
    join_none
    fork
      short_stalls(0, 3000);
      long_stalls(1, 3);
      begin
        preemptable_stalls(2);
        preemptable_short_stalls(2);
      end
      transmit_gaps(0);
      transmit_gaps(1);
      transmit_gaps(2);
      transmit_gaps(3);
      begin
        preemptable_overflow(3, 72, MIN_FRAME_BYTES, 900);
        preemptable_overflow(3, 6, MAX_FRAME_BYTES, 1100);
      end
    join
    drain(6000);
    finish_checks();
    check_all_counters();
    if (rx_ref[2].counters[RX_PRE_FRAMES] < 20) fail("too few preemptable frames in the rx_pre stall test");

    fork
      overflow_and_errors(0);
      overflow_and_errors(1);
      overflow_and_errors(2);
      overflow_and_errors(3);
    join
    drain(6000);
    finish_checks();
    check_all_counters();
  endtask

  // REGISTERS

  task automatic register_basics(int p);
    bit [31:0] data;
    bit [1:0] response;
    axi_op read;
    axi_op write;
    int unmapped[$];

    expect_register(p, ADDRESS_ID, ID_VALUE, "ID");
    expect_register(p, ADDRESS_CONTROL, 0, "CONTROL reset value");
    expect_register(p, ADDRESS_VERIFY_TIME, 32'(VERIFY_TIME_RESET), "VERIFY_TIME reset value");
    expect_register(p, ADDRESS_STATUS, 0, "STATUS reset value");
    for (int i = 0; i < COUNTERS; i++) expect_register(p, ADDRESS_COUNTERS + 12'(4 * i), 0, counter_name(i));

    write_ok(p, ADDRESS_VERIFY_TIME, 32'h0000_1234);
    expect_register(p, ADDRESS_VERIFY_TIME, 32'h1234, "VERIFY_TIME");
    axi_write(p, ADDRESS_VERIFY_TIME, 32'h0000_ABCD, response, 4'b0001);
    expect_register(p, ADDRESS_VERIFY_TIME, 32'h12CD, "VERIFY_TIME after a low byte strobe");
    axi_write(p, ADDRESS_VERIFY_TIME, 32'h0000_5678, response, 4'b0010);
    expect_register(p, ADDRESS_VERIFY_TIME, 32'h56CD, "VERIFY_TIME after a high byte strobe");
    axi_write(p, ADDRESS_VERIFY_TIME, 32'h0000_0000, response, 4'b0000);
    expect_register(p, ADDRESS_VERIFY_TIME, 32'h56CD, "VERIFY_TIME after an empty strobe");
    axi_write(p, ADDRESS_VERIFY_TIME, 32'hFFFF_0000, response, 4'b1100);
    expect_register(p, ADDRESS_VERIFY_TIME, 32'h56CD, "VERIFY_TIME after an upper half strobe");
    write_ok(p, ADDRESS_CONTROL, 32'hFFFF_FFFE);
    expect_register(p, ADDRESS_CONTROL, 2, "CONTROL");
    axi_write(p, ADDRESS_CONTROL, 32'h0000_0001, response, 4'b1110);
    if (response != RESP_OKAY) fail($sformatf("port %0d: CONTROL write without wstrb[0] answered %0d", p, response));
    expect_register(p, ADDRESS_CONTROL, 2, "CONTROL after a write without wstrb[0]");

    // Address bits 1:0 select nothing, and ID and STATUS refuse writes
    expect_register(p, ADDRESS_CONTROL + 12'h2, 2, "CONTROL at an unaligned address");
    write_ok(p, ADDRESS_VERIFY_TIME + 12'h3, 32'h0000_0456);
    expect_register(p, ADDRESS_VERIFY_TIME, 32'h456, "VERIFY_TIME written at an unaligned address");
    axi_write(p, ADDRESS_ID, 32'h0, response);
    if (response != RESP_SLVERR) fail($sformatf("port %0d: write to ID answered %0d, not SLVERR", p, response));
    axi_write(p, ADDRESS_STATUS, 32'hF, response);
    if (response != RESP_SLVERR) fail($sformatf("port %0d: write to STATUS answered %0d, not SLVERR", p, response));
    expect_register(p, ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(p, ADDRESS_STATUS, 0, "STATUS after a write");

    // Read and write of one register in one cycle: the read returns the old value
    read = new;
    read.address = ADDRESS_CONTROL;
    write = new;
    write.write = 1;
    write.address = ADDRESS_CONTROL;
    write.data = 0;
    while (axi[p].busy()) @(posedge core_clk);
    axi[p].reads.push_back(read);
    axi[p].writes.push_back(write);
    while (!read.done || !write.done) @(posedge core_clk);
    if (read.read_data != 2) fail($sformatf("port %0d: read beside a write of CONTROL returned 0x%0x, expected the old 2", p, read.read_data));
    expect_register(p, ADDRESS_CONTROL, 0, "CONTROL after the write beside a read");

    // Address before data, data before address, slow bready and rready
    write = new;
    write.write = 1;
    write.address = ADDRESS_VERIFY_TIME;
    write.data = 32'h0000_0321;
    write.data_delay = 3;
    write.ready_delay = 4;
    axi[p].writes.push_back(write);
    while (!write.done) @(posedge core_clk);
    write = new;
    write.write = 1;
    write.address = ADDRESS_VERIFY_TIME;
    write.data = 32'h0000_0123;
    write.address_delay = 3;
    axi[p].writes.push_back(write);
    while (!write.done) @(posedge core_clk);
    read = new;
    read.address = ADDRESS_VERIFY_TIME;
    read.ready_delay = 5;
    axi[p].reads.push_back(read);
    while (!read.done) @(posedge core_clk);
    if (read.read_data != 32'h123) fail($sformatf("port %0d: VERIFY_TIME reads 0x%0x after two writes", p, read.read_data));
    write_ok(p, ADDRESS_VERIFY_TIME, 32'(VERIFY_TIME_RESET));

    // Unmapped addresses
    unmapped = '{12'h010, 12'h0FC, 12'h140, 12'h800, 12'hFFC, 12'h013};
    foreach (unmapped[i]) begin
      axi_read(p, 12'(unmapped[i]), data, response);
      if (response != RESP_SLVERR || data != 0)
        fail($sformatf("port %0d: read of 0x%03x answered %0d with 0x%0x, not SLVERR and 0", p, unmapped[i], response, data));
      axi_write(p, 12'(unmapped[i]), 32'hFFFF_FFFF, response);
      if (response != RESP_SLVERR) fail($sformatf("port %0d: write of 0x%03x answered %0d, not SLVERR", p, unmapped[i], response));
    end
    expect_register(p, ADDRESS_CONTROL, 0, "CONTROL after unmapped writes");
    expect_register(p, ADDRESS_ID, ID_VALUE, "ID after unmapped writes");
  endtask

  // Reads while a counter moves, and a clear against events
  task automatic register_counting(int p);
    bit [31:0] value;
    bit [31:0] last;
    int delivered_before;
    int delivered_after;
    int at_issue;
    int at_response;
    axi_op clear;

    rx_traffic_on[p] = 1;
    fork
      rx_traffic(p, 100, 64);
    join_none
    repeat (200) @(posedge core_clk);
    last = 0;
    for (int k = 0; k < 12; k++) begin
      delivered_before = exp_check[p].good_frames;
      read_ok(p, ADDRESS_COUNTERS + 12'(4 * RX_EXP_FRAMES), value);
      delivered_after = exp_check[p].good_frames;
      if (value < last) fail($sformatf("port %0d: RX_EXP_FRAMES went back from %0d to %0d", p, last, value));
      if (int'(value) < delivered_before - 8 || int'(value) > delivered_after + 8)
        fail($sformatf("port %0d: RX_EXP_FRAMES read %0d while %0d to %0d frames arrived", p, value, delivered_before, delivered_after));
      last = value;
      repeat (tx_rng[p].range(3, 20)) @(posedge core_clk);
    end

    clear = new;
    clear.write = 1;
    clear.address = ADDRESS_COUNTERS + 12'(4 * RX_EXP_FRAMES);
    clear.data = 32'h1234_5678;
    at_issue = exp_check[p].good_frames;
    axi[p].writes.push_back(clear);
    while (!clear.done) @(posedge core_clk);
    repeat (16) @(posedge core_clk);
    at_response = exp_check[p].good_frames;
    repeat (200) @(posedge core_clk);
    rx_traffic_on[p] = 0;
    while (rx_encoder[p].backlog() > 0) @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    read_ok(p, ADDRESS_COUNTERS + 12'(4 * RX_EXP_FRAMES), value);
    if (int'(value) < exp_check[p].good_frames - at_response || int'(value) > exp_check[p].good_frames - at_issue)
      fail($sformatf("port %0d: RX_EXP_FRAMES is %0d after a clear, %0d to %0d frames followed it", p, value,
                     exp_check[p].good_frames - at_response, exp_check[p].good_frames - at_issue));
    rx_ref[p].counters[RX_EXP_FRAMES] = int'(value);

    // Every counter clears on a write
    for (int i = 0; i < COUNTERS; i++) write_ok(p, ADDRESS_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF);
    for (int i = 0; i < COUNTERS; i++) expect_register(p, ADDRESS_COUNTERS + 12'(4 * i), 0, $sformatf("%s after a clear", counter_name(i)));
    for (int i = 0; i < COUNTERS; i++) rx_ref[p].counters[i] = 0;
  endtask

  task automatic test_registers();
    start_up();
    fork
      begin
        register_basics(0);
        register_counting(0);
      end
      begin
        register_basics(1);
        register_counting(1);
      end
      register_basics(2);
      register_basics(3);
    join
    drain(2000);
    finish_checks();
  endtask

  // CONFIGURATION RESET TIMING

  // Edge k is the k-th core edge that sees cfg_rst_n high, and sample k is the pin value in the core
  // cycle that ends on it.
  localparam int RELEASE_EDGES = 32;

  typedef bit [RELEASE_EDGES:0] edge_set_t;

  function automatic edge_set_t edges(int list[$]);
    edge_set_t set;
    set = '0;
    foreach (list[i]) set[list[i]] = 1;
    return set;
  endfunction

  function automatic string edge_list(edge_set_t set);
    string text;
    text = "";
    for (int k = 1; k <= RELEASE_EDGES; k++)
      if (set[k]) text = {text, $sformatf(" %0d", k)};
    return text == "" ? " none" : text;
  endfunction

  function automatic axi_op queue_access(int p, bit write, bit [31:0] data);
    axi_op op;
    op = new;
    op.write = write;
    op.address = ADDRESS_VERIFY_TIME;
    op.data = data;
    if (write) axi[p].writes.push_back(op);
    else axi[p].reads.push_back(op);
    return op;
  endfunction

  task automatic compare_edges(string what, edge_set_t seen, edge_set_t expected);
    if (seen != expected)
      fail($sformatf("%s high at edges%s after the configuration reset, expected%s", what, edge_list(seen),
                     edge_list(expected)));
  endtask

  // Port 0 has a write waiting through the reset and port 3 a read. Ports 1 and 2 issue theirs at the
  // first cfg_clk edge after the AXI port leaves reset (edge 16). Each read-back is issued so that its
  // address handshake comes two cfg cycles after the write handshake, the first that must return the
  // new value, except on port 2, where both are accepted in the same cycle and the old value returns.
  task automatic release_case(bit fall_phase, int low_edges);
    bit [31:0] previous [PORTS];
    bit [31:0] value [PORTS];
    axi_op write_op [PORTS];
    axi_op read_op [PORTS];
    bit phase_seen [RELEASE_EDGES + 1];
    edge_set_t address_ready [PORTS];
    edge_set_t data_ready [PORTS];
    edge_set_t read_ready [PORTS];
    edge_set_t response_valid [PORTS];
    edge_set_t read_valid [PORTS];
    string label;
    string pattern;
    longint deadline;

    // Registers away from their reset values
    for (int p = 0; p < PORTS; p++) begin
      previous[p] = 32'(16'h4000 + 16'(low_edges * 16 + p * 4 + fall_phase));
      value[p] = 32'(16'h2000 + 16'(low_edges * 16 + p * 4 + fall_phase));
    end
    fork
      write_ok(0, ADDRESS_VERIFY_TIME, previous[0]);
      write_ok(1, ADDRESS_VERIFY_TIME, previous[1]);
      write_ok(2, ADDRESS_VERIFY_TIME, previous[2]);
      write_ok(3, ADDRESS_VERIFY_TIME, previous[3]);
    join
    for (int p = 0; p < PORTS; p++) while (axi[p].busy()) @(posedge core_clk);

    // Reset pulse, started in the chosen phase
    do @(negedge core_clk); while (cfg_phase !== fall_phase);
    @(posedge core_clk);
    #(core_period_ns / 4.0) cfg_rst_n = 0;
    repeat (3) @(posedge core_clk);
    write_op[0] = queue_access(0, 1, value[0]);
    read_op[3] = queue_access(3, 0, 0);
    repeat (low_edges - 3) @(posedge core_clk);
    #(core_period_ns / 4.0) cfg_rst_n = 1;

    // Pins sampled in the middle of every core cycle
    for (int k = 1; k <= RELEASE_EDGES; k++) begin
      @(negedge core_clk);
      phase_seen[k] = cfg_phase === 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        address_ready[p][k] = axi_awready[p] === 1'b1;
        data_ready[p][k] = axi_wready[p] === 1'b1;
        read_ready[p][k] = axi_arready[p] === 1'b1;
        response_valid[p][k] = axi_bvalid[p] === 1'b1;
        read_valid[p][k] = axi_rvalid[p] === 1'b1;
      end
      if (k == 16) begin
        read_op[0] = queue_access(0, 0, 0);
        write_op[1] = queue_access(1, 1, value[1]);
        write_op[2] = queue_access(2, 1, value[2]);
        read_op[2] = queue_access(2, 0, 0);
      end
      if (k == 20) read_op[1] = queue_access(1, 0, 0);
    end

    label = $sformatf("reset of %0d core cycles from phase %0d", low_edges, fall_phase);

    // cfg_phase keeps the rhythm of the reset up to edge 5, and cfg_clk rises on edge 8 and every
    // second edge after it.
    for (int k = 2; k <= 5; k++)
      if (phase_seen[k] == phase_seen[k - 1])
        fail($sformatf("%s: cfg_phase %0d in the core cycles ending at edges %0d and %0d", label, phase_seen[k], k - 1, k));
    for (int k = 6; k <= RELEASE_EDGES; k++)
      if (phase_seen[k] != (k >= 8 && k % 2 == 0))
        fail($sformatf("%s: cfg_phase %0d in the core cycle ending at edge %0d", label, phase_seen[k], k));

    // Handshake edges
    compare_edges({label, ": port 0 awready"}, address_ready[0], edges('{17, 18}));
    compare_edges({label, ": port 0 wready"}, data_ready[0], edges('{17, 18}));
    compare_edges({label, ": port 0 arready"}, read_ready[0], edges('{21, 22}));
    compare_edges({label, ": port 0 bvalid"}, response_valid[0], edges('{23, 24}));
    compare_edges({label, ": port 0 rvalid"}, read_valid[0], edges('{25, 26}));
    compare_edges({label, ": port 1 awready"}, address_ready[1], edges('{21, 22}));
    compare_edges({label, ": port 1 wready"}, data_ready[1], edges('{21, 22}));
    compare_edges({label, ": port 1 arready"}, read_ready[1], edges('{25, 26}));
    compare_edges({label, ": port 1 bvalid"}, response_valid[1], edges('{27, 28}));
    compare_edges({label, ": port 1 rvalid"}, read_valid[1], edges('{29, 30}));
    compare_edges({label, ": port 2 awready"}, address_ready[2], edges('{21, 22}));
    compare_edges({label, ": port 2 wready"}, data_ready[2], edges('{21, 22}));
    compare_edges({label, ": port 2 arready"}, read_ready[2], edges('{21, 22}));
    compare_edges({label, ": port 2 bvalid"}, response_valid[2], edges('{27, 28}));
    compare_edges({label, ": port 2 rvalid"}, read_valid[2], edges('{25, 26}));
    compare_edges({label, ": port 3 awready"}, address_ready[3], '0);
    compare_edges({label, ": port 3 wready"}, data_ready[3], '0);
    compare_edges({label, ": port 3 arready"}, read_ready[3], edges('{17, 18}));
    compare_edges({label, ": port 3 bvalid"}, response_valid[3], '0);
    compare_edges({label, ": port 3 rvalid"}, read_valid[3], edges('{21, 22}));

    // Results
    deadline = cycle + 200;
    for (int p = 0; p < PORTS; p++)
      while (axi[p].busy() && cycle < deadline) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (write_op[p] != null && !(write_op[p].done && write_op[p].response == RESP_OKAY))
        fail($sformatf("%s: port %0d write not answered OKAY", label, p));
      if (!(read_op[p].done && read_op[p].response == RESP_OKAY))
        fail($sformatf("%s: port %0d read not answered OKAY", label, p));
    end
    if (read_op[0].read_data != value[0] || read_op[1].read_data != value[1])
      fail($sformatf("%s: read-back 0x%0x and 0x%0x on ports 0 and 1, written 0x%0x and 0x%0x", label,
                     read_op[0].read_data, read_op[1].read_data, value[0], value[1]));
    if (read_op[2].read_data != 32'(VERIFY_TIME_RESET) || read_op[3].read_data != 32'(VERIFY_TIME_RESET))
      fail($sformatf("%s: VERIFY_TIME 0x%0x and 0x%0x on ports 2 and 3, expected the reset value", label,
                     read_op[2].read_data, read_op[3].read_data));
    expect_register(2, ADDRESS_VERIFY_TIME, value[2], "VERIFY_TIME written with the read");
    pattern = "";
    for (int k = 1; k <= 12; k++) pattern = {pattern, phase_seen[k] ? "1" : "0"};
    note($sformatf("%s: cfg_phase %s in the first 12 core cycles after the release", label, pattern));
  endtask

  // Reset lengths of both parities, each started in both phases, so the pin rises in both phases
  task automatic test_config_resets();
    int lengths[$] = '{8, 9, 12, 17};
    start_up();
    foreach (lengths[i]) begin
      release_case(0, lengths[i]);
      release_case(1, lengths[i]);
    end
    finish_checks();
  endtask

  // RESTART INSIDE A FRAME

  // The source gives frame A up after some words and starts frame B 0 to 40 cycles later. A ends
  // with /E/ in lane 0 and counts in TX_ABORTS, and B must go out whole. On a preemptable stream an
  // express frame arrives while A is taken, so A may be cut first.
  task automatic restart_cases(int p, bit express, int trials);
    repeat (trials) begin
      frame_c first;
      frame_c second;
      int taken;
      first = tx_frame(p, express, tx_rng[p].range(1000, 2000));
      first.give_up = tx_rng[p].chance(50) ? tx_rng[p].range(5, 16) : tx_rng[p].range(17, first.words() - 1);
      first.abort_expected = 1;
      second = tx_frame(p, express, tx_rng[p].range(MIN_FRAME_BYTES, MAX_FRAME_BYTES));
      second.gap_after = 0;
      second.gap_cycles = tx_rng[p].range(0, 40);
      send_tx(p, first);
      send_tx(p, second);
      if (!express) begin
        taken = tx_rng[p].range(1, first.give_up);
        while (!first.started) @(posedge core_clk);
        while (pre_source[p].words_taken < first.global_word + taken) @(posedge core_clk);
        send_tx(p, tx_frame(p, 1, 64));
      end
      wait_transmit_idle(p);
    end
  endtask

  task automatic test_restart();
    start_up();
    fork
      configure_active(0);
      configure_active(1);
    join
    fork
      restart_cases(0, 0, 10);
      restart_cases(1, 0, 10);
      restart_cases(2, 1, 10);
      restart_cases(3, 1, 10);
    join
    drain(6000);
    finish_checks();
    check_all_counters();
  endtask

  // PREEMPTION FLAG CHANGE

  // Frame A is cut, and preemption stops while it waits for its continuation. Frame B, right behind A,
  // starts after the change and must go with SFD. Preemption starts again while B is open, and frame C,
  // right behind B, must go with SMD-S. In every second round the express frame that cuts A is given up
  // after the change, and its line abort must leave the shadow flag set while A is open.
  task automatic flag_rounds(int p, int rounds);
    for (int round = 0; round < rounds; round++) begin
      frame_c first;
      frame_c second;
      frame_c third;
      frame_c express;
      int fragments;
      int frames;
      int aborts;
      configure_active(p);
      fragments = monitor[p].sent[TX_FRAGMENTS];
      frames = monitor[p].sent[TX_PRE_FRAMES];
      send_tx(p, tx_frame(p, 0, tx_rng[p].range(MIN_FRAME_BYTES, 200)));
      first = tx_frame(p, 0, 1400);
      second = tx_frame(p, 0, tx_rng[p].range(600, 800));
      third = tx_frame(p, 0, tx_rng[p].range(200, 800));
      send_tx(p, first);
      send_tx(p, second);
      send_tx(p, third);

      // Preemption stops
      while (!first.started) @(posedge core_clk);
      while (pre_source[p].words_taken < first.global_word + tx_rng[p].range(10, 16)) @(posedge core_clk);
      if (round % 2 == 0) begin
        send_tx(p, tx_frame(p, 1, 64));
        while (!exp_source[p].idle()) @(posedge core_clk);
        set_control(p, 0, 1);
        pre_active[p] = 0;
      end else begin
        aborts = monitor[p].sent[TX_ABORTS];
        express = tx_frame(p, 1, tx_rng[p].range(1000, 1500));
        express.give_up = tx_rng[p].range(30, 40);
        express.abort_expected = 1;
        send_tx(p, express);
        send_tx(p, tx_frame(p, 1, 64));
        while (!express.started) @(posedge core_clk);
        set_control(p, 0, 1);
        pre_active[p] = 0;
        if (exp_source[p].words_taken >= express.global_word + express.give_up)
          fail($sformatf("port %0d: preemption stopped after %s was given up", p, express.name()));

        // Express line abort while A waits
        // STATUS reads code 0 because pre_enable is 0, and the shadow flag stays set because A is open.
        while (monitor[p].sent[TX_ABORTS] == aborts) @(posedge core_clk);
        expect_register(p, ADDRESS_STATUS, 32'h8, $sformatf("STATUS after the line abort of %s", express.name()));
        if (pre_source[p].words_taken >= first.global_word + first.words())
          fail($sformatf("port %0d: STATUS read after the end of %s", p, first.name()));
      end
      if (pre_source[p].words_taken + 8 > first.global_word + first.words())
        fail($sformatf("port %0d: preemption stopped too late in %s", p, first.name()));
      while (monitor[p].exp_q.size() > 0) @(posedge core_clk);
      monitor[p].pre_mode = 0;

      // Preemption starts again
      while (!second.started) @(posedge core_clk);
      while (pre_source[p].words_taken < second.global_word + 8) @(posedge core_clk);
      set_control(p, 1, 1);
      pre_active[p] = 1;
      if (pre_source[p].words_taken + 4 > second.global_word + second.words())
        fail($sformatf("port %0d: preemption started too late in %s", p, second.name()));
      while (monitor[p].sent[TX_PRE_FRAMES] < frames + 3) @(posedge core_clk);
      monitor[p].pre_mode = 1;
      wait_transmit_idle(p);
      if (monitor[p].sent[TX_FRAGMENTS] == fragments) fail($sformatf("port %0d: %s was not cut", p, first.name()));
    end
  endtask

  task automatic test_flag_change();
    start_up();
    fork
      flag_rounds(0, 8);
      flag_rounds(1, 8);
      flag_rounds(2, 8);
      flag_rounds(3, 8);
    join
    drain(6000);
    finish_checks();
    check_all_counters();
  endtask

  // VERIFY AND RESPOND ACROSS A TRANSMIT RESET

  // 1 when the word on the transmit line holds an /S/ whose delimiter is the given one
  function automatic bit start_seen(int p, bit [7:0] delimiter);
    return (pcs_tx_ctrl[p][0] && pcs_tx_data[p][7:0] == PCS_START && pcs_tx_data[p][63:56] == delimiter) ||
           (pcs_tx_ctrl[p][8] && pcs_tx_data[p][71:64] == PCS_START && pcs_tx_data[p][127:120] == delimiter);
  endfunction

  function automatic bit terminate_seen(int p);
    for (int lane = 0; lane < 16; lane++)
      if (pcs_tx_ctrl[p][lane] && pcs_tx_data[p][8*lane +: 8] == PCS_TERMINATE) return 1;
    return 0;
  endfunction

  task automatic short_transmit_reset(int p, int cycles);
    #0.1 tx_rst_n[p] = 0;
    monitor[p].transmit_reset();
    repeat (cycles) @(posedge tx_clk[p]);
    #0.1 tx_rst_n[p] = 1;
    repeat (8) @(posedge tx_clk[p]);
    monitor[p].transmit_reset_done();
  endtask

  // A transmit reset of 6 to 12 cycles as soon as the packet's /S/ is on the line, or 0 to 2 cycles after its /T/.
  // A cut packet must go out again, one that left whole must not. Behind: the verify packet follows an
  // express frame whose /T/ the line reports after the verify packet has been issued.
  task automatic handshake_reset(int p, bit respond, bit cut, bit behind = 0);
    realtime times[$];
    int sent_before;
    int cycles;
    longint deadline;
    frame_c ahead;
    cycles = tx_rng[p].range(6, 12);
    monitor[p].pre_mode = 2;
    if (respond) begin
      configure_active(p, 0);
      send_rx(p, verify_packet(0));
    end else begin
      write_ok(p, ADDRESS_VERIFY_TIME, 20);
      if (behind) begin
        set_control(p, 1, 1);
        ahead = tx_frame(p, 1, tx_rng[p].range(1000, 1500));
        send_tx(p, ahead);
        while (!ahead.started) @(posedge core_clk);
      end
      set_control(p, 1, 0);
    end
    times = respond ? monitor[p].respond_times : monitor[p].verify_times;
    sent_before = times.size();
    deadline = cycle + 2000;
    while (!start_seen(p, respond ? SMD_R : SMD_V) && cycle < deadline) @(posedge tx_clk[p]);
    if (!cut) begin
      do @(posedge tx_clk[p]); while (!terminate_seen(p) && cycle < deadline);
      repeat (tx_rng[p].range(0, 2)) @(posedge tx_clk[p]);
    end
    if (cycle >= deadline) begin
      fail($sformatf("port %0d: no %s packet on the line", p, respond ? "respond" : "verify"));
      return;
    end
    short_transmit_reset(p, cycles);
    repeat (1500) @(posedge core_clk);
    times = respond ? monitor[p].respond_times : monitor[p].verify_times;
    if (times.size() != sent_before + 1)
      fail($sformatf("port %0d: %0d %s packets after a transmit reset of %0d cycles %s, expected %0d", p,
                     times.size(), respond ? "respond" : "verify", cycles,
                     cut ? "at its /S/" : "after its /T/", sent_before + 1));
    else note($sformatf("port %0d: %s packet%s %s a transmit reset of %0d cycles %s", p,
                        respond ? "respond" : "verify", behind ? " behind a frame" : "",
                        cut ? "sent again after" : "sent once across",
                        cycles, cut ? "at its /S/" : "after its /T/"));
  endtask

  task automatic test_verify_reset();
    start_up();
    fork
      handshake_reset(0, 1, 1);
      handshake_reset(1, 0, 1);
      handshake_reset(2, 1, 0);
      handshake_reset(3, 0, 0);
    join
    fork
      handshake_reset(0, 0, 1);
      handshake_reset(1, 1, 1);
      handshake_reset(2, 0, 0);
      handshake_reset(3, 1, 0);
    join
    fork
      handshake_reset(0, 0, 1, 1);
      handshake_reset(1, 0, 1, 1);
      handshake_reset(2, 0, 1, 1);
      handshake_reset(3, 0, 1, 1);
    join
    for (int p = 0; p < PORTS; p++) set_control(p, 0, 0);
    drain(2000);
    finish_checks();
    check_all_counters();
  endtask


  // A PREEMPTED FRAME ENDED BY THE LINE

  // A preemptable frame with a gap early on, which may run the FIFO dry, cut by an express frame
  task automatic line_end_trials(int p, int trials);
    repeat (trials) begin
      frame_c frame;
      frame = tx_frame(p, 0, tx_rng[p].range(800, MAX_FRAME_BYTES));
      frame.gap_after = tx_rng[p].range(6, 30);
      frame.gap_cycles = tx_rng[p].range(3, 16);
      frame.may_error = 1;
      send_tx(p, frame);
      while (!frame.started) @(posedge core_clk);
      repeat (tx_rng[p].range(2, 12)) @(posedge core_clk);
      send_tx(p, tx_frame(p, 1, 64));
      repeat (tx_rng[p].range(40, 80)) @(posedge core_clk);
      send_tx(p, tx_frame(p, 1, 64));
      wait_transmit_idle(p);
    end
  endtask

  task automatic test_line_end();
    start_up();
    fork
      configure_active(0);
      configure_active(1);
      configure_active(2);
      configure_active(3);
    join
    fork
      line_end_trials(0, 40);
      line_end_trials(1, 40);
      line_end_trials(2, 40);
      line_end_trials(3, 40);
    join
    drain(4000);
    finish_checks();
    check_all_counters();
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d of 40 frames ended with /E/, %0d fragments sent", p, monitor[p].sent[TX_ABORTS],
               monitor[p].sent[TX_FRAGMENTS]);
  endtask


  // A FRAME ENDED BY THE LINE AND GIVEN UP BY ITS SOURCE

  // Frame A is cut by a first express frame, and its continuation meets a source gap of 10 cycles, which
  // at CDC_DEPTH 6 often runs the FIFO dry before the merge's gap rule acts, so that the safety net ends
  // the packet. The source then sends 11 or 12 more words of A and gives A up: frame B starts at once. A
  // second express frame is sent when the source is 0 to 9 words short of B's start (a sweep over the
  // trials), so that the cut which closes the line-ended A can fall while B's start word waits in the
  // lookahead queue behind A's last words. A is lost or ended with /E/; B must go out whole. The gap
  // length and the word counts are those at which probe runs met that state most often.
  task automatic line_end_restart_trials(int p, int trials);
    for (int trial = 0; trial < trials; trial++) begin
      frame_c first;
      frame_c second;
      int short_of;
      first = tx_frame(p, 0, tx_rng[p].range(1800, MAX_FRAME_BYTES));
      first.gap_after = tx_rng[p].range(6, 30);
      first.gap_cycles = 10;
      first.give_up = first.gap_after + tx_rng[p].range(11, 12);
      first.may_error = 1;
      second = tx_frame(p, 0, 336);
      send_tx(p, first);
      send_tx(p, second);
      while (!first.started) @(posedge core_clk);
      repeat (tx_rng[p].range(2, 12)) @(posedge core_clk);
      send_tx(p, tx_frame(p, 1, 64));
      short_of = trial % 10;
      while (pre_source[p].words_taken < first.global_word + first.give_up - short_of) @(posedge core_clk);
      send_tx(p, tx_frame(p, 1, 64));
      wait_transmit_idle(p);
    end
  endtask

  task automatic test_line_end_restart();
    start_up();
    fork
      configure_active(0);
      configure_active(1);
      configure_active(2);
      configure_active(3);
    join
    fork
      line_end_restart_trials(0, 40);
      line_end_restart_trials(1, 40);
      line_end_restart_trials(2, 40);
      line_end_restart_trials(3, 40);
    join
    drain(4000);
    finish_checks();
    check_all_counters();
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d aborts in 40 trials, %0d fragments sent", p,
               monitor[p].sent[TX_ABORTS], monitor[p].sent[TX_FRAGMENTS]);
  endtask


  // LINE CLOCKS THAT START AFTER THE CORE RESET

  task automatic expect_no_aborts(string when);
    bit [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      read_ok(p, ADDRESS_COUNTERS + 12'(4 * TX_ABORTS), value);
      if (value != 0) fail($sformatf("port %0d: TX_ABORTS reads %0d %s", p, value, when));
    end
  endtask

  // The port's resets stay low until its line clocks have run for rx_hold and tx_hold cycles
  task automatic start_line_clocks(int p, int rx_hold, int tx_hold);
    line_clocks_held[p] = 0;
    fork
      begin
        repeat (rx_hold) @(posedge rx_clk[p]);
        #0.07 rx_rst_n[p] = 1;
      end
      begin
        repeat (tx_hold) @(posedge tx_clk[p]);
        #0.11 tx_rst_n[p] = 1;
      end
    join
  endtask

  task automatic test_late_line_clocks();
    int late;
    bit [31:0] value;
    frame_c frame;
    late = rng.range(0, PORTS - 1);

    // Power-up with the line clocks of one port idle
    line_clocks_held[late] = 1;
    $assertoff;
    repeat (12) @(posedge core_clk);
    $asserton;
    watching = 1;
    #0.13 cfg_rst_n = 1;
    #0.29 core_rst_n = 1;
    for (int p = 0; p < PORTS; p++) begin
      if (p == late) continue;
      #0.07 rx_rst_n[p] = 1;
      #0.11 tx_rst_n[p] = 1;
    end
    repeat (500) @(posedge core_clk);
    start_line_clocks(late, 10, 18);
    repeat (200) @(posedge core_clk);
    expect_no_aborts("after the power-up");

    // One abort on every port, then a core reset while the line clocks of one port are stopped
    for (int p = 0; p < PORTS; p++) begin
      frame = tx_frame(p, 1, 100);
      frame.error = 1;
      send_tx(p, frame);
    end
    for (int p = 0; p < PORTS; p++) wait_transmit_idle(p);
    check_all_counters();
    read_ok(late, ADDRESS_COUNTERS + 12'(4 * TX_ABORTS), value);
    if (value != 1) fail($sformatf("port %0d: TX_ABORTS reads %0d after one frame sent with error", late, value));

    late = (late + 1 + rng.range(0, PORTS - 2)) % PORTS;
    #0.1 rx_rst_n[late] = 0;
    #0.1 tx_rst_n[late] = 0;
    monitor[late].transmit_reset();
    repeat (8) @(posedge tx_clk[late]);
    line_clocks_held[late] = 1;
    repeat (20) @(posedge core_clk);
    #0.27 core_rst_n = 0;
    repeat (40) @(posedge core_clk);
    #0.31 core_rst_n = 1;
    repeat (500) @(posedge core_clk);
    start_line_clocks(late, rng.range(6, 18), rng.range(6, 18));
    repeat (8) @(posedge tx_clk[late]);
    monitor[late].transmit_reset_done();
    repeat (200) @(posedge core_clk);
    expect_no_aborts("after a core reset with stopped line clocks");
    finish_checks();
  endtask

  // GROUPED RUNS
  // Sign-off's bench takes at most twelve runs, so the runs of the repaired faults share two
  // runs. Each test goes on from the state that the one before it left.
  // CONTROL CHARACTERS IN THE END WORD
  // A control character before /T/ marks the packet bad (specification, Ends and checks), also where it
  // lies in the word that holds /T/. The sent byte in that lane is 0xFE, the code of /E/, so the check
  // sequence still matches the data that the line carries and only the control bit shows the damage.
  // /S/ is in lane 0, /T/ falls in lane 5 to 15 of its word, and /E/ takes lane 0 of that word or the last
  // data lane before the check sequence. Express frames must end with error and count in RX_EXP_ERRORS.
  // A preemptable frame whose last fragment carries it is lost and counts in RX_PRE_FCS_ERRORS. A good
  // express frame follows each at once with its /S/ in lane 8, in the same word where /T/ is in lane 5 to 7.

  // Body index of lane 0 of the word that holds /T/, for a packet whose /S/ is in lane 0
  function automatic int end_word_first(int body_bytes);
    return 16 * ((body_bytes + 8) / 16) - 8;
  endfunction

  task automatic end_word_cases(int p);
    for (int lane = 5; lane < 16; lane++) begin
      for (int place = 0; place < 2; place++) begin
        for (int express = 1; express >= 0; express--) begin
          frame_c frame;
          packet_c packets[$];
          packet_c packet;
          int length;
          int cut;
          int index;
          packet_c last;
          // The end packet carries length data bytes, so /T/ is at line position length + 12 from /S/
          length = 100 + lane + 16 * rx_rng[p].range(0, 3);
          index = place == 0 ? length - 1 : end_word_first(length + 4);
          if (place == 1 && index == length - 1) continue;
          cut = express ? 0 : 8 * rx_rng[p].range(8, 20);
          frame = rx_frame(p, express, cut + length);
          frame.data[cut + index] = PCS_ERROR;
          if (express) begin
            last = express_packet(frame);
          end else begin
            pre_packets(p, frame, '{cut}, packets);
            send_rx(p, packets[0]);
            last = packets[1];
            rx_ref[p].counters[RX_PRE_FCS_ERRORS]++;
          end
          last.error_at = index;
          last.start_lane = 0;
          send_rx(p, last);
          packet = rx_express(p, rx_rng[p].range(60, 200));
          packet.start_lane = 8;
          send_rx(p, packet);
        end
      end
    end
  endtask

  task automatic test_end_word_errors();
    start_up();
    for (int p = 0; p < PORTS; p++) end_word_cases(p);
    drain(20000);
    finish_checks();
    check_all_counters();
  endtask

  task automatic test_transmit_repairs();
    test_restart();
    test_flag_change();
    test_line_end();
    test_line_end_restart();
    test_verify_reset();
  endtask

  task automatic test_receive_verify_repairs();
    test_short_start8();
    test_verify_time();
    test_end_word_errors();
  endtask

  // RUN

  initial begin
    bit [63:0] seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload":  seed = 1;
      "resets":    seed = 2;
      "receive":   seed = 3;
      "cut_rule":  seed = 4;
      "hold":      seed = 5;
      "verify":    seed = 6;
      "stalls":    seed = 7;
      "registers": seed = 8;
      "config_resets": seed = 9;
      "restart":   seed = 10;
      "flag_change": seed = 11;
      "verify_time": seed = 10;
      "short_start8": seed = 11;
      "verify_reset": seed = 10;
      "line_end":  seed = 11;
      "late_line_clocks": seed = 12;
      "line_end_restart": seed = 15;
      "transmit_repairs": seed = 13;
      "receive_verify_repairs": seed = 14;
      "end_word_errors": seed = 16;
      default:     seed = 0;
    endcase
    void'($value$plusargs("seed=%d", seed));
    build_model(seed);
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload":  test_workload();
      "resets":    test_resets();
      "receive":   test_receive();
      "cut_rule":  test_cut_rule();
      "hold":      test_hold();
      "verify":    test_verify();
      "stalls":    test_stalls();
      "registers": test_registers();
      "config_resets": test_config_resets();
      "restart":   test_restart();
      "flag_change": test_flag_change();
      "verify_time": test_verify_time();
      "short_start8": test_short_start8();
      "verify_reset": test_verify_reset();
      "line_end":  test_line_end();
      "late_line_clocks": test_late_line_clocks();
      "line_end_restart": test_line_end_restart();
      "transmit_repairs": test_transmit_repairs();
      "receive_verify_repairs": test_receive_verify_repairs();
      "end_word_errors": test_end_word_errors();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d cycles", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #40000;
    fail("watchdog: the run did not finish in 40 us of simulated time");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
