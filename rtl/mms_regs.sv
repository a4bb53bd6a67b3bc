// AXI4-Lite register and counter file of one port.
module mms_regs (
  // CLOCKS AND RESETS
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_phase,    // 1 in the core cycle that ends on a cfg_clk rising edge

  // AXI4-LITE (cfg_clk)
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // CONFIGURATION OUT (core_clk)
  output logic         cfg_pre_enable,
  output logic         cfg_verify_disable,
  output logic [15:0]  cfg_verify_time,

  // STATUS IN (core_clk)
  input  logic [2:0]   verify_status,
  input  logic         pre_active,

  // COUNTER EVENTS IN (core_clk)
  input  logic         stat_tx_exp_frame,
  input  logic         stat_tx_pre_frame,
  input  logic         stat_tx_fragment,
  input  logic         stat_tx_hold,
  input  logic         stat_tx_abort,
  input  logic         stat_tx_discard,
  input  logic         stat_rx_exp_frame,
  input  logic         stat_rx_exp_error,
  input  logic         stat_rx_exp_overflow,
  input  logic         stat_rx_fragment,
  input  logic         stat_rx_smd_error,
  input  logic         stat_rx_assembly_error,
  input  logic         stat_rx_pre_fcs_error,
  input  logic         stat_frame,
  input  logic         stat_drop,
  input  logic         stat_oversize
);

  import mms_pkg::*;

  // REGISTER MAP
  // Addresses are word indices (byte address bits 11:2)
  localparam logic [31:0] ID_VALUE         = 32'h4D4D_5301;
  localparam logic [9:0]  ADDR_ID          = 10'h000;
  localparam logic [9:0]  ADDR_CONTROL     = 10'h001;
  localparam logic [9:0]  ADDR_VERIFY_TIME = 10'h002;
  localparam logic [9:0]  ADDR_STATUS      = 10'h003;
  localparam logic [5:0]  COUNTER_PAGE     = 6'h04;    // 0x100 to 0x13C
  localparam int          COUNTERS         = 16;
  localparam logic        RESP_OKAY        = 1'b0;
  localparam logic        RESP_SLVERR      = 1'b1;     // bit 1 of the response, bit 0 is always 0

  // AXI INPUT REGISTERS
  // Address bits 1:0, data bits 31:16 and strobes 3:2 select nothing and are not taken.
  logic        aw_valid_q;
  logic [9:0]  aw_addr_q;
  logic        w_valid_q;
  logic [15:0] w_data_q;
  logic [1:0]  w_strb_q;
  logic        ar_valid_q;
  logic [9:0]  ar_addr_q;

  always_ff @(posedge cfg_clk) begin
    aw_valid_q <= axi_awvalid;
    aw_addr_q <= axi_awaddr[11:2];
    w_valid_q <= axi_wvalid;
    w_data_q <= axi_wdata[15:0];
    w_strb_q <= axi_wstrb[1:0];
    ar_valid_q <= axi_arvalid;
    ar_addr_q <= axi_araddr[11:2];
  end

  // READY GENERATION
  // A ready is raised for one cycle only when the input register shows valid and ready was low in the
  // two cycles before, so the valid is certain to still be there and every ready cycle is a handshake.
  // The request then sits in the input register in the cycle after the handshake (the *_taken_q cycle).
  logic aw_ready_q;
  logic aw_taken_q;
  logic aw_full_q;
  logic w_ready_q;
  logic w_taken_q;
  logic w_full_q;
  logic ar_ready_q;
  logic ar_taken_q;
  logic b_valid_q;
  logic r_valid_q;

  logic aw_ready_next;
  logic w_ready_next;
  logic ar_ready_next;
  logic write_go;

  assign aw_ready_next = aw_valid_q && !aw_ready_q && !aw_taken_q && !aw_full_q && !b_valid_q;
  assign w_ready_next = w_valid_q && !w_ready_q && !w_taken_q && !w_full_q && !b_valid_q;
  assign ar_ready_next = ar_valid_q && !ar_ready_q && !ar_taken_q && !r_valid_q;

  // Address and data are both held
  assign write_go = aw_full_q && w_full_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_ready_q <= 1'b0;
      aw_taken_q <= 1'b0;
      aw_full_q <= 1'b0;
      w_ready_q <= 1'b0;
      w_taken_q <= 1'b0;
      w_full_q <= 1'b0;
      ar_ready_q <= 1'b0;
      ar_taken_q <= 1'b0;
    end else begin
      aw_ready_q <= aw_ready_next;
      aw_taken_q <= aw_ready_q;
      aw_full_q <= (aw_full_q && !write_go) || aw_taken_q;
      w_ready_q <= w_ready_next;
      w_taken_q <= w_ready_q;
      w_full_q <= (w_full_q && !write_go) || w_taken_q;
      ar_ready_q <= ar_ready_next;
      ar_taken_q <= ar_ready_q;
    end
  end

  // WRITE HOLD
  logic [9:0]  write_addr_q;
  logic [15:0] write_data_q;
  logic [1:0]  write_strb_q;

  always_ff @(posedge cfg_clk) begin
    if (aw_taken_q) begin
      write_addr_q <= aw_addr_q;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (w_taken_q) begin
      write_data_q <= w_data_q;
      write_strb_q <= w_strb_q;
    end
  end

  // WRITE DECODE
  logic write_control;
  logic write_verify_time;
  logic write_counter;
  logic write_okay;

  assign write_control = write_addr_q == ADDR_CONTROL;
  assign write_verify_time = write_addr_q == ADDR_VERIFY_TIME;
  assign write_counter = write_addr_q[9:4] == COUNTER_PAGE;
  assign write_okay = write_control || write_verify_time || write_counter;

  // CONFIGURATION REGISTERS
  logic        pre_enable_q;
  logic        verify_disable_q;
  logic [15:0] verify_time_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      pre_enable_q <= 1'b0;
      verify_disable_q <= 1'b0;
      verify_time_q <= VERIFY_TIME_RESET;
    end else if (write_go) begin
      if (write_control && write_strb_q[0]) begin
        pre_enable_q <= write_data_q[0];
        verify_disable_q <= write_data_q[1];
      end
      if (write_verify_time && write_strb_q[0]) begin
        verify_time_q[7:0] <= write_data_q[7:0];
      end
      if (write_verify_time && write_strb_q[1]) begin
        verify_time_q[15:8] <= write_data_q[15:8];
      end
    end
  end

  // WRITE RESPONSE
  // The only logic between bready and a flop, because bvalid must fall in the cycle after the handshake
  logic b_error_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= write_go || (b_valid_q && !axi_bready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      b_error_q <= RESP_OKAY;
    end else if (write_go) begin
      b_error_q <= write_okay ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // READ SELECT
  // Counters and status are taken into a core_clk snapshot at the end of the first core cycle after
  // the address arrives, and the cfg_clk read register takes the snapshot half a cfg cycle later.
  // Neither register then samples a value launched at the same edge, which keeps simulation, where
  // cfg_clk rises a delta after core_clk, in step with the hardware.
  logic [31:0] count_q [COUNTERS];
  logic [3:0]  status_q;
  logic        read_core;
  logic [31:0] core_data;
  logic [31:0] core_data_q;
  logic [31:0] read_data;
  logic        read_okay;

  assign read_core = (ar_addr_q[9:4] == COUNTER_PAGE) || (ar_addr_q == ADDR_STATUS);
  assign core_data = (ar_addr_q[9:4] == COUNTER_PAGE) ? count_q[ar_addr_q[3:0]] : {28'd0, status_q};

  always_ff @(posedge core_clk) begin
    if (!core_phase) begin
      core_data_q <= core_data;
    end
  end

  always_comb begin
    read_data = '0;
    read_okay = 1'b1;
    if (read_core) begin
      read_data = core_data_q;
    end else begin
      case (ar_addr_q)
        ADDR_ID:          read_data = ID_VALUE;
        ADDR_CONTROL:     read_data = {30'd0, verify_disable_q, pre_enable_q};
        ADDR_VERIFY_TIME: read_data = {16'd0, verify_time_q};
        default:          read_okay = 1'b0;
      endcase
    end
  end

  // READ RESPONSE
  // The only logic between rready and a flop, for the same reason as bready
  logic [31:0] r_data_q;
  logic        r_error_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= ar_taken_q || (r_valid_q && !axi_rready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      r_data_q <= '0;
      r_error_q <= RESP_OKAY;
    end else if (ar_taken_q) begin
      r_data_q <= read_data;
      r_error_q <= read_okay ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // AXI OUTPUTS
  assign axi_awready = aw_ready_q;
  assign axi_wready = w_ready_q;
  assign axi_bvalid = b_valid_q;
  assign axi_bresp = {b_error_q, 1'b0};
  assign axi_arready = ar_ready_q;
  assign axi_rvalid = r_valid_q;
  assign axi_rdata = r_data_q;
  assign axi_rresp = {r_error_q, 1'b0};

  // CONFIGURATION TO CORE
  logic        core_pre_enable_q;
  logic        core_verify_disable_q;
  logic [15:0] core_verify_time_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_pre_enable_q <= 1'b0;
      core_verify_disable_q <= 1'b0;
      core_verify_time_q <= VERIFY_TIME_RESET;
    end else begin
      core_pre_enable_q <= pre_enable_q;
      core_verify_disable_q <= verify_disable_q;
      core_verify_time_q <= verify_time_q;
    end
  end

  assign cfg_pre_enable = core_pre_enable_q;
  assign cfg_verify_disable = core_verify_disable_q;
  assign cfg_verify_time = core_verify_time_q;

  // STATUS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= {pre_active, verify_status};
    end
  end

  // COUNTER EVENTS
  // The partition leaves most of the cycle to its own logic, so events are registered before counting.
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] event_q;

  assign events[0] = stat_tx_exp_frame;
  assign events[1] = stat_tx_pre_frame;
  assign events[2] = stat_tx_fragment;
  assign events[3] = stat_tx_hold;
  assign events[4] = stat_tx_abort;
  assign events[5] = stat_tx_discard;
  assign events[6] = stat_rx_exp_frame;
  assign events[7] = stat_rx_exp_error;
  assign events[8] = stat_rx_exp_overflow;
  assign events[9] = stat_rx_fragment;
  assign events[10] = stat_rx_smd_error;
  assign events[11] = stat_rx_assembly_error;
  assign events[12] = stat_rx_pre_fcs_error;
  assign events[13] = stat_frame;
  assign events[14] = stat_drop;
  assign events[15] = stat_oversize;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= events;
    end
  end

  // COUNTERS
  // write_go lasts one cfg_clk cycle, which is two core cycles. core_phase picks the second, so a
  // clear lands on the cfg_clk edge where a register write lands.
  // low_full_q is registered beside each counter and is 1 while bits 15:0 are all ones. It carries
  // into the upper half, so no carry chain runs through all 32 bits at 1.25 GHz.
  logic [COUNTERS-1:0] clear_now;
  logic [COUNTERS-1:0] low_full_q;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      clear_now[i] = write_go && write_counter && (write_addr_q[3:0] == 4'(i)) && core_phase;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!core_rst_n) begin
        count_q[i] <= '0;
        low_full_q[i] <= 1'b0;
      end else if (clear_now[i]) begin
        count_q[i] <= {31'd0, event_q[i]};
        low_full_q[i] <= 1'b0;
      end else if (event_q[i]) begin
        count_q[i][15:0] <= count_q[i][15:0] + 16'd1;
        low_full_q[i] <= count_q[i][15:0] == 16'hFFFE;
        if (low_full_q[i]) begin
          count_q[i][31:16] <= count_q[i][31:16] + 16'd1;
        end
      end
    end
  end

endmodule
