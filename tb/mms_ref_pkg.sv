package mms_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import mms_pkg::*;

  // LINE LANES

  typedef bit [8:0] lane_t;  // control flag in bit 8

  localparam lane_t LANE_IDLE      = {1'b1, PCS_IDLE};
  localparam lane_t LANE_START     = {1'b1, PCS_START};
  localparam lane_t LANE_TERMINATE = {1'b1, PCS_TERMINATE};
  localparam lane_t LANE_ERROR     = {1'b1, PCS_ERROR};

  // COUNTERS

  localparam int COUNTERS = 16;

  localparam int TX_EXP_FRAMES      = 0;
  localparam int TX_PRE_FRAMES      = 1;
  localparam int TX_FRAGMENTS       = 2;
  localparam int TX_HOLDS           = 3;
  localparam int TX_ABORTS          = 4;
  localparam int TX_DISCARDS        = 5;
  localparam int RX_EXP_FRAMES      = 6;
  localparam int RX_EXP_ERRORS      = 7;
  localparam int RX_EXP_OVERFLOWS   = 8;
  localparam int RX_FRAGMENTS       = 9;
  localparam int RX_SMD_ERRORS      = 10;
  localparam int RX_ASSEMBLY_ERRORS = 11;
  localparam int RX_PRE_FCS_ERRORS  = 12;
  localparam int RX_PRE_FRAMES      = 13;
  localparam int RX_PRE_DROPS       = 14;
  localparam int RX_PRE_OVERSIZE    = 15;

  localparam bit [11:0] ADDRESS_ID          = 12'h000;
  localparam bit [11:0] ADDRESS_CONTROL     = 12'h004;
  localparam bit [11:0] ADDRESS_VERIFY_TIME = 12'h008;
  localparam bit [11:0] ADDRESS_STATUS      = 12'h00C;
  localparam bit [11:0] ADDRESS_COUNTERS    = 12'h100;
  localparam bit [31:0] ID_VALUE            = 32'h4D4D_5301;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  function automatic string counter_name(int index);
    case (index)
      TX_EXP_FRAMES:      return "TX_EXP_FRAMES";
      TX_PRE_FRAMES:      return "TX_PRE_FRAMES";
      TX_FRAGMENTS:       return "TX_FRAGMENTS";
      TX_HOLDS:           return "TX_HOLDS";
      TX_ABORTS:          return "TX_ABORTS";
      TX_DISCARDS:        return "TX_DISCARDS";
      RX_EXP_FRAMES:      return "RX_EXP_FRAMES";
      RX_EXP_ERRORS:      return "RX_EXP_ERRORS";
      RX_EXP_OVERFLOWS:   return "RX_EXP_OVERFLOWS";
      RX_FRAGMENTS:       return "RX_FRAGMENTS";
      RX_SMD_ERRORS:      return "RX_SMD_ERRORS";
      RX_ASSEMBLY_ERRORS: return "RX_ASSEMBLY_ERRORS";
      RX_PRE_FCS_ERRORS:  return "RX_PRE_FCS_ERRORS";
      RX_PRE_FRAMES:      return "RX_PRE_FRAMES";
      RX_PRE_DROPS:       return "RX_PRE_DROPS";
      default:            return "RX_PRE_OVERSIZE";
    endcase
  endfunction

  // ERROR REPORTING

  int errors;
  int error_lines_left = 40;

  function automatic void fail(string text);
    errors++;
    if (error_lines_left > 0) begin
      error_lines_left--;
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // RANDOM NUMBERS

  // Own generator, so the stimulus does not follow the simulator's seed.
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // CRC-32

  localparam bit [31:0] CRC_NIBBLE [16] = '{
    32'h0000_0000, 32'h1DB7_1064, 32'h3B6E_20C8, 32'h26D9_30AC, 32'h76DC_4190, 32'h6B6B_51F4, 32'h4DB2_6158, 32'h5005_713C,
    32'hEDB8_8320, 32'hF00F_9344, 32'hD6D6_A3E8, 32'hCB61_B38C, 32'h9B64_C2B0, 32'h86D3_D2D4, 32'hA00A_E278, 32'hBDBD_F21C
  };

  function automatic bit [31:0] crc_step(bit [31:0] state, byte unsigned value);
    bit [31:0] next;
    next = state ^ 32'(value);
    next = (next >> 4) ^ CRC_NIBBLE[next[3:0]];
    next = (next >> 4) ^ CRC_NIBBLE[next[3:0]];
    return next;
  endfunction

  // FCS of bytes first to first + count - 1, byte 0 of the result first on the line
  function automatic bit [31:0] fcs_of(ref byte unsigned data[$], input int first, input int count);
    bit [31:0] state;
    state = '1;
    for (int i = first; i < first + count; i++) state = crc_step(state, data[i]);
    return ~state;
  endfunction

  function automatic bit [31:0] mcrc_of(ref byte unsigned data[$], input int first, input int count);
    return fcs_of(data, first, count) ^ MCRC_MASK;
  endfunction

  function automatic bit [31:0] verify_mcrc();
    byte unsigned zeros[$];
    for (int i = 0; i < VERIFY_DATA_BYTES; i++) zeros.push_back(8'h00);
    return mcrc_of(zeros, 0, VERIFY_DATA_BYTES);
  endfunction

  // HEADERS (byte i of the 7 bytes after /S/ in bits 8i+7:8i)

  function automatic bit [55:0] header_express();
    return {SFD, {6{PREAMBLE}}};
  endfunction

  function automatic bit [55:0] header_start(int index);
    return {SMD_S[index], {6{PREAMBLE}}};
  endfunction

  function automatic bit [55:0] header_continue(int index, int count);
    return {FRAG_COUNT[count], SMD_C[index], {5{PREAMBLE}}};
  endfunction

  function automatic bit [55:0] header_verify();
    return {SMD_V, {6{PREAMBLE}}};
  endfunction

  function automatic bit [55:0] header_respond();
    return {SMD_R, {6{PREAMBLE}}};
  endfunction

  typedef enum int {
    KIND_BAD,
    KIND_EXPRESS,
    KIND_START,
    KIND_CONTINUE,
    KIND_VERIFY,
    KIND_RESPOND
  } kind_t;

  function automatic int index_of(bit [7:0] value, bit [7:0] table_values [4]);
    for (int i = 0; i < 4; i++) if (table_values[i] == value) return i;
    return -1;
  endfunction

  function automatic kind_t classify(bit [55:0] header, output int index, output int count);
    bit preamble5;
    bit preamble6;
    preamble5 = header[39:0] == {5{PREAMBLE}};
    preamble6 = preamble5 && header[47:40] == PREAMBLE;
    index = -1;
    count = -1;
    if (preamble6 && header[55:48] == SFD) return KIND_EXPRESS;
    if (preamble6 && header[55:48] == SMD_V) return KIND_VERIFY;
    if (preamble6 && header[55:48] == SMD_R) return KIND_RESPOND;
    if (preamble6) begin
      index = index_of(header[55:48], SMD_S);
      return index >= 0 ? KIND_START : KIND_BAD;
    end
    if (preamble5) begin
      index = index_of(header[47:40], SMD_C);
      count = index_of(header[55:48], FRAG_COUNT);
      if (index >= 0 && count >= 0) return KIND_CONTINUE;
    end
    return KIND_BAD;
  endfunction

  // FRAMES

  class frame_c;
    int id;
    int port;
    bit express;
    bit transmit;
    byte unsigned data[$];
    bit error;              // transmit source marks its end word with error
    int gap_after = -1;     // transmit source drops valid after this many words
    int gap_cycles;
    int give_up = -1;       // transmit source starts its next frame after this many words, with no end word
    bit may_drop;           // expected outcome may be a missing frame
    bit may_error;          // or a frame ended with error that holds a prefix
    bit must_error;
    int compare_limit = -1; // bytes of an errored frame that must match, from an /E/ position
    bit exact_error;        // ended with error for its FCS alone, so every byte arrives
    bit overflow_window;    // affected by a long rx_exp_ready stall
    bit in_window;          // sent while the line rate is measured
    bit abort_expected;     // a transmit valid gap long enough to end it
    longint first_word = -1;
    longint last_word = -1;
    longint global_word;    // preemptable stream word index of the start word
    bit started;

    function int words();
      return (data.size() + 15) / 16;
    endfunction

    function string name();
      string direction;
      string kind;
      direction = transmit ? "tx" : "rx";
      kind = express ? "express" : "preemptable";
      return $sformatf("%s %s frame %0d of port %0d (%0d bytes)", direction, kind, id, port, data.size());
    endfunction
  endclass

  function automatic frame_c make_frame(prng rng, int port, bit transmit, bit express, int id, int length);
    frame_c frame;
    frame = new;
    frame.id = id;
    frame.port = port;
    frame.express = express;
    frame.transmit = transmit;
    frame.data.push_back(8'h02);
    frame.data.push_back({2'b10, transmit, express, 2'b00, 2'(port)});
    frame.data.push_back(8'(id >> 16));
    frame.data.push_back(8'(id >> 8));
    frame.data.push_back(8'(id));
    frame.data.push_back(8'(length >> 8));
    frame.data.push_back(8'h02);
    frame.data.push_back(8'h00);
    frame.data.push_back(8'h5E);
    frame.data.push_back(8'h00);
    frame.data.push_back(8'(port));
    frame.data.push_back(8'h01);
    frame.data.push_back(express ? 8'h88 : 8'h08);
    frame.data.push_back(express ? 8'hF7 : 8'h00);
    while (frame.data.size() < length) frame.data.push_back(8'(rng.next()));
    return frame;
  endfunction

  // Tag fields of a frame's first bytes, or 0 when they are not a bench tag
  function automatic bit tag_of(ref byte unsigned data[$], output bit transmit, output bit express,
                                output int port, output int id);
    transmit = 0;
    express = 0;
    port = -1;
    id = -1;
    if (data.size() < 5 || data[0] != 8'h02 || data[1][7:6] != 2'b10 || data[1][3:2] != 2'b00) return 0;
    transmit = data[1][5];
    express = data[1][4];
    port = int'(data[1][1:0]);
    id = {8'h00, data[2], data[3], data[4]};
    return 1;
  endfunction

  function automatic bit same_bytes(ref byte unsigned a[$], ref byte unsigned b[$], input int count);
    if (a.size() < count || b.size() < count) return 0;
    for (int i = 0; i < count; i++) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // PACKETS

  class packet_c;
    bit [55:0] header;
    byte unsigned body[$];  // data and check sequence
    int error_at = -1;      // body index sent as /E/
    bit terminated = 1;     // 0: the next /S/ follows with no /T/
    bit short_gap;          // smallest gap before it instead of the idle count rule
    int start_lane = -1;    // 0 or 8: the /S/ goes in this lane, after a gap of at least the /T/
    int idle_words;         // all-idle words sent inside the packet, at the first word boundary after its header
    frame_c frame;
    longint first_word;
    longint last_word;
    longint start_at;       // line positions of /S/ and /T/, less the all-idle words inside
    longint terminate_at;
  endclass

  function automatic packet_c data_packet(frame_c frame, int first, int count, bit [55:0] header, bit [31:0] check);
    packet_c packet;
    packet = new;
    packet.header = header;
    for (int i = first; i < first + count; i++) packet.body.push_back(frame.data[i]);
    for (int i = 0; i < 4; i++) packet.body.push_back(check[8*i +: 8]);
    packet.frame = frame;
    return packet;
  endfunction

  function automatic packet_c express_packet(frame_c frame);
    return data_packet(frame, 0, frame.data.size(), header_express(), fcs_of(frame.data, 0, frame.data.size()));
  endfunction

  function automatic packet_c verify_packet(bit respond);
    packet_c packet;
    bit [31:0] check;
    packet = new;
    packet.header = respond ? header_respond() : header_verify();
    for (int i = 0; i < VERIFY_DATA_BYTES; i++) packet.body.push_back(8'h00);
    check = verify_mcrc();
    for (int i = 0; i < 4; i++) packet.body.push_back(check[8*i +: 8]);
    return packet;
  endfunction

  // Preemptable frame cut after the given data byte counts, as a partner sends it
  function automatic void fragment_packets(frame_c frame, int index, ref int cuts[$], ref packet_c packets[$]);
    int first;
    int total;
    total = frame.data.size();
    first = 0;
    for (int k = 0; k <= cuts.size(); k++) begin
      int last;
      bit [55:0] header;
      bit [31:0] check;
      last = k < cuts.size() ? cuts[k] : total;
      header = k == 0 ? header_start(index) : header_continue(index, (k - 1) % 4);
      check = k < cuts.size() ? mcrc_of(frame.data, 0, last) : fcs_of(frame.data, 0, total);
      packets.push_back(data_packet(frame, first, last - first, header, check));
      first = last;
    end
  endfunction

  // PCS ENCODER

  class pcs_encoder;
    lane_t lanes[$];
    longint pushed;         // line position after the last queued lane
    longint popped;         // line position of lanes[0]
    int deficit;
    bit last_open;          // the last packet has no /T/
    bit running;            // a packet went out since the line last ran dry
    bit [7:0] pad_value = 8'hA5;

    function void put(lane_t value);
      lanes.push_back(value);
      pushed++;
    endfunction

    function void flush();
      lanes.delete();
      pushed = popped;
      running = 0;
      last_open = 0;
      deficit = 0;
    endfunction

    function int backlog();
      return lanes.size();
    endfunction

    function void add(packet_c packet);
      int idle_left;
      if (!running) begin
        while (pushed % 8 != 0) put(LANE_IDLE);
        if (packet.start_lane >= 0) while (pushed % 16 != packet.start_lane) put(LANE_IDLE);
        deficit = 0;
      end else if (last_open) begin
      end else if (packet.start_lane >= 0) begin
        while (pushed % 16 != packet.start_lane) put(LANE_IDLE);
      end else if (packet.short_gap) begin
        while (pushed % 8 != 0) put(LANE_IDLE);
      end else begin
        int low;
        int gap;
        low = 12 - int'((pushed - 1 + 12) % 8);
        if (deficit + IPG_BYTES - low <= DIC_MAX) begin
          gap = low;
          deficit += IPG_BYTES - low;
        end else begin
          gap = low + 8;
          deficit -= low - 4;
        end
        repeat (gap - 1) put(LANE_IDLE);
      end

      packet.first_word = pushed / 16;
      packet.start_at = pushed;
      put(LANE_START);
      for (int i = 0; i < 7; i++) put({1'b0, packet.header[8*i +: 8]});
      idle_left = packet.idle_words;
      for (int i = 0; i < packet.body.size(); i++) begin
        if (idle_left > 0 && pushed % 16 == 0) begin
          repeat (16 * idle_left) put(LANE_IDLE);
          idle_left = 0;
        end
        put(i == packet.error_at ? LANE_ERROR : {1'b0, packet.body[i]});
      end
      packet.terminate_at = pushed - 16 * (packet.idle_words - idle_left);
      if (packet.terminated) put(LANE_TERMINATE);
      else while (pushed % 8 != 0) put({1'b0, pad_value});
      last_open = !packet.terminated;
      packet.last_word = (pushed - 1) / 16;
      running = 1;
    endfunction

    function void next_word(output bit [127:0] data, output bit [15:0] control);
      if (lanes.size() < 16) begin
        while (lanes.size() < 16) put(LANE_IDLE);
        running = 0;
        last_open = 0;
      end
      for (int i = 0; i < 16; i++) begin
        lane_t value;
        value = lanes.pop_front();
        data[8*i +: 8] = value[7:0];
        control[i] = value[8];
      end
      popped += 16;
    endfunction
  endclass

  // Gap the transmitter must leave after a /T/ at a line position, for one deficit idle count
  function automatic int rule_gap(longint terminate_at, int deficit, output int next_deficit);
    int low;
    low = 12 - int'((terminate_at + 12) % 8);
    if (deficit + IPG_BYTES - low <= DIC_MAX) begin
      next_deficit = deficit + IPG_BYTES - low;
      return low;
    end
    next_deficit = deficit - (low - 4);
    return low + 8;
  endfunction

  // RECEIVE REFERENCE

  class rx_reference;
    int port;
    frame_c exp_q[$];
    frame_c pre_q[$];
    int counters [COUNTERS];
    bit open;
    int open_index;
    int next_count;
    byte unsigned assembled[$];
    frame_c open_frame;
    int oversize_frames;

    function void abandon();
      open = 0;
      assembled.delete();
      open_frame = null;
    endfunction

    function void take(packet_c packet);
      int index;
      int count;
      int size;
      bit bad;
      kind_t kind;
      if (too_short(packet)) begin
        counters[RX_SMD_ERRORS]++;
        return;
      end
      kind = classify(packet.header, index, count);
      bad = packet.error_at >= 0 || !packet.terminated;
      size = packet.body.size();

      case (kind)
        KIND_BAD: counters[RX_SMD_ERRORS]++;

        KIND_EXPRESS: begin
          frame_c expected;
          expected = new;
          expected.port = port;
          expected.express = 1;
          if (packet.frame != null) begin
            expected.id = packet.frame.id;
            expected.first_word = packet.first_word;
            expected.last_word = packet.last_word;
          end
          if (bad) begin
            for (int i = 0; i < size && i < MAX_FRAME_BYTES; i++) expected.data.push_back(packet.body[i]);
            expected.compare_limit = packet.error_at >= 0 ? packet.error_at : size;
            expected.must_error = 1;
            counters[RX_EXP_ERRORS]++;
          end else if (size - 4 > MAX_FRAME_BYTES) begin
            for (int i = 0; i < MAX_FRAME_BYTES; i++) expected.data.push_back(packet.body[i]);
            expected.must_error = 1;
            counters[RX_EXP_ERRORS]++;
          end else begin
            for (int i = 0; i < size - 4; i++) expected.data.push_back(packet.body[i]);
            if (size >= 4 && check_of(packet) == fcs_of(expected.data, 0, size - 4)) begin
              counters[RX_EXP_FRAMES]++;
            end else begin
              expected.must_error = 1;
              expected.exact_error = 1;
              counters[RX_EXP_ERRORS]++;
            end
          end
          exp_q.push_back(expected);
        end

        KIND_START: begin
          if (open) begin
            counters[RX_ASSEMBLY_ERRORS]++;
            abandon();
          end
          open = 1;
          open_index = index;
          next_count = 0;
          open_frame = packet.frame;
          fragment(packet, bad);
        end

        KIND_CONTINUE: begin
          if (!open) counters[RX_SMD_ERRORS]++;
          else if (index != open_index || count != next_count) begin
            counters[RX_ASSEMBLY_ERRORS]++;
            abandon();
          end else begin
            counters[RX_FRAGMENTS]++;
            next_count = (count + 1) % 4;
            fragment(packet, bad);
          end
        end

        default: ;
      endcase
    endfunction

    // /T/ in the start word or in lanes 0 to 4 of the next
    function bit too_short(packet_c packet);
      longint start_word;
      longint terminate_word;
      if (!packet.terminated) return 0;
      start_word = packet.start_at / 16;
      terminate_word = packet.terminate_at / 16;
      return terminate_word == start_word || (terminate_word == start_word + 1 && packet.terminate_at % 16 <= 4);
    endfunction

    function bit [31:0] check_of(packet_c packet);
      int size;
      size = packet.body.size();
      return {packet.body[size - 1], packet.body[size - 2], packet.body[size - 3], packet.body[size - 4]};
    endfunction

    function void fragment(packet_c packet, bit bad);
      int size;
      bit [31:0] check;
      size = packet.body.size();
      if (bad || size < 4) begin
        abandon();
        return;
      end
      for (int i = 0; i < size - 4; i++) assembled.push_back(packet.body[i]);
      check = check_of(packet);
      if (check == fcs_of(assembled, 0, assembled.size())) begin
        // A good preemptable frame over 2,000 bytes arrives cut at 2,000 with error and counts as oversize
        if (assembled.size() > MAX_FRAME_BYTES) begin
          frame_c expected;
          expected = new;
          expected.port = port;
          expected.express = 0;
          for (int i = 0; i < MAX_FRAME_BYTES; i++) expected.data.push_back(assembled[i]);
          expected.must_error = 1;
          if (open_frame != null) expected.id = open_frame.id;
          pre_q.push_back(expected);
          oversize_frames++;
          counters[RX_PRE_FRAMES]++;
          counters[RX_PRE_OVERSIZE]++;
        end else begin
          frame_c expected;
          expected = new;
          expected.port = port;
          expected.express = 0;
          expected.data = assembled;
          if (open_frame != null) begin
            expected.id = open_frame.id;
            expected.first_word = open_frame.first_word;
            expected.last_word = packet.last_word;
          end
          pre_q.push_back(expected);
          counters[RX_PRE_FRAMES]++;
        end
        abandon();
      end else if (check == (fcs_of(assembled, 0, assembled.size()) ^ MCRC_MASK)) begin
      end else begin
        counters[RX_PRE_FCS_ERRORS]++;
        abandon();
      end
    endfunction
  endclass

  // CUT REASONS

  // An express start or a hold rise, placed by the preemptable stream word count at the pins
  class reason_c;
    bit hold;
    int express_id;
    longint low;            // merge position bounds, preemptable words sent
    longint high;
    bit high_open;          // set once the stream backs up, since a starved lookahead queue may block the cut
    bit served;
    bit retired;
  endclass

  // TRANSMIT LINE MONITOR

  class line_monitor;
    int port;
    longint position;
    bit in_packet;
    bit need_terminate;
    bit aborted;
    byte unsigned bytes[$];
    longint start_position;
    longint last_terminate;
    bit have_terminate;
    bit [7:0] deficits = 8'h01;

    frame_c exp_q[$];
    frame_c pre_q[$];
    reason_c reasons[$];

    bit open;
    int open_index;
    int next_count;
    int next_index;
    byte unsigned assembled[$];
    frame_c open_frame;
    bit open_cuttable;

    int sent [COUNTERS];
    int loose [COUNTERS];   // frames that may or may not count
    int pre_mode = 1;       // 1: preemptable frames start with SMD-S, 0: with SFD, 2: either
    bit lenient;            // a reset may end packets early
    int tx_reset_state;     // 0 none, 1 truncation allowed
    bit hold_active;
    realtime hold_since;
    real hold_latency_ns = 36.0;

    realtime verify_times[$];
    realtime respond_times[$];
    realtime last_express_at;

    bit [15:0] error_lanes; // lanes that held the /E/ of a frame sent with error
    int cuts_judged;        // cuts placed inside a closed window
    int cut_offsets [8];    // where in the window, from its low end
    bit measuring;
    longint window_words;
    longint bad_words;
    longint last_bad_word = -1;
    longint avoidable_bytes;

    function void report_bad_words(longint first, longint last);
      if (!measuring) return;
      for (longint w = first; w <= last; w++) begin
        if (w > last_bad_word) begin
          bad_words++;
          last_bad_word = w;
        end
      end
    endfunction

    function void word(bit [127:0] data, bit [15:0] control);
      if (measuring) window_words++;
      for (int i = 0; i < 16; i++) lane({control[i], data[8*i +: 8]});
    endfunction

    function void lane(lane_t value);
      if (need_terminate) begin
        need_terminate = 0;
        if (value != LANE_TERMINATE) fail($sformatf("port %0d tx: /E/ not followed by /T/", port));
        finish();
      end else if (!in_packet) begin
        if (value == LANE_START) begin
          if (position % 8 != 0) fail($sformatf("port %0d tx: /S/ in lane %0d", port, position % 16));
          check_gap();
          in_packet = 1;
          aborted = 0;
          bytes.delete();
          start_position = position;
        end else if (value != LANE_IDLE) begin
          fail($sformatf("port %0d tx: %s 0x%02x outside a packet in lane %0d", port,
                         value[8] ? "control" : "data byte", value[7:0], position % 16));
        end
      end else begin
        if (!value[8]) bytes.push_back(value[7:0]);
        else if (value == LANE_TERMINATE) finish();
        else if (value == LANE_ERROR) begin
          aborted = 1;
          need_terminate = 1;
        end else if (tx_reset_state != 0 && value == LANE_IDLE) begin
          in_packet = 0;
          note($sformatf("port %0d tx: packet cut short by the transmit reset", port));
        end else begin
          fail($sformatf("port %0d tx: control 0x%02x inside a packet", port, value[7:0]));
          in_packet = 0;
        end
      end
      position++;
    endfunction

    function void check_gap();
      int gap;
      int largest;
      bit [7:0] next_set;
      if (!have_terminate) return;
      gap = int'(position - last_terminate);
      next_set = 0;
      largest = 0;
      for (int d = 0; d <= DIC_MAX; d++) begin
        if (deficits[d]) begin
          int next_deficit;
          int expected;
          expected = rule_gap(last_terminate, d, next_deficit);
          if (expected > largest) largest = expected;
          if (expected == gap) next_set[next_deficit] = 1;
        end
      end
      if (next_set != 0) deficits = next_set;
      else if (gap > largest) begin
        if (measuring) begin
          avoidable_bytes += gap - largest;
          report_bad_words((position - (gap - largest)) / 16, (position - 1) / 16);
        end
        deficits = 8'hFF;
      end else begin
        fail($sformatf("port %0d tx: gap of %0d bytes after /T/ at lane %0d, deficit set %b", port, gap,
                       last_terminate % 16, deficits));
        deficits = 8'hFF;
      end
    endfunction

    function void finish();
      bit [55:0] header;
      byte unsigned body[$];
      in_packet = 0;
      last_terminate = position;
      have_terminate = 1;
      if (bytes.size() < 7) begin
        if (!lenient) fail($sformatf("port %0d tx: packet of %0d bytes", port, bytes.size()));
        return;
      end
      for (int i = 0; i < 7; i++) header[8*i +: 8] = bytes[i];
      for (int i = 7; i < bytes.size(); i++) body.push_back(bytes[i]);
      packet(header, body);
    endfunction

    // Next allowed boundary at or after x inside the fragment that ends at the boundary seen
    function longint first_allowed(longint x, longint frame_start, int words, int length, longint fragment_start,
                                   bit cuttable);
      if (x <= fragment_start) return fragment_start;
      if (x > frame_start + words) return 64'h7FFF_FFFF_FFFF;
      for (longint b = x; b < frame_start + words; b++) begin
        if (cuttable && b - fragment_start >= 4 && length - 16 * (b - frame_start) >= MIN_FRAGMENT_BYTES) return b;
      end
      return frame_start + words;
    endfunction

    // A cut (or a frame end) after boundary words of the open frame
    function void boundary(frame_c frame, longint b, longint fragment_start, bit cut, bit cuttable);
      bit justified;
      longint frame_start;
      if (frame == null) return;
      frame_start = frame.global_word;
      justified = !cut;
      foreach (reasons[i]) begin
        reason_c r;
        longint low_point;
        longint high_point;
        r = reasons[i];
        if (r.served || r.retired) continue;
        low_point = first_allowed(r.low, frame_start, frame.words(), frame.data.size(), fragment_start, cuttable);
        high_point = first_allowed(r.high, frame_start, frame.words(), frame.data.size(), fragment_start, cuttable);
        if (high_point < b && !(r.hold && r.high < frame_start)) begin
          string who;
          string event_name;
          who = r.hold ? "hold" : $sformatf("express frame %0d", r.express_id);
          event_name = cut ? "cut" : "frame end";
          fail($sformatf("port %0d tx: %s waited past an allowed point, %s after word %0d of %s, allowed from %0d (window %0d to %0d)",
                         port, who, event_name, b - frame_start, frame.name(), high_point - frame_start,
                         r.low - frame_start, r.high - frame_start));
          r.served = 1;
        end
        // Express requests close when their packet is seen, holds at the boundary they reach
        if (low_point <= b) begin
          if (r.hold) r.served = 1;
          justified = 1;
          if (cut && !r.high_open && b <= high_point) begin
            cuts_judged++;
            if (b - r.low >= 0 && b - r.low < 8) cut_offsets[b - r.low]++;
          end
        end
      end
      if (!justified) fail($sformatf("port %0d tx: %s cut after word %0d with no express frame or hold waiting",
                                     port, frame.name(), b - frame_start));
      prune_reasons();
    endfunction

    function void prune_reasons();
      while (reasons.size() > 0) begin
        if (!(reasons[0].served || reasons[0].retired)) break;
        void'(reasons.pop_front());
      end
    endfunction

    function void express_seen(int id);
      foreach (reasons[i]) if (!reasons[i].hold && reasons[i].express_id == id) reasons[i].served = 1;
      prune_reasons();
    endfunction

    // Head of a source's queue for a frame from the line, skipping frames that a reset may have taken
    function frame_c take_expected(ref frame_c queue[$], input int id, input string what);
      while (queue.size() > 0) begin
        if (queue[0].id == id || !queue[0].may_drop) break;
        void'(queue.pop_front());
      end
      if (queue.size() == 0) begin
        fail($sformatf("port %0d tx: %s frame %0d was not expected", port, what, id));
        return null;
      end
      if (queue[0].id != id) begin
        int found;
        found = -1;
        foreach (queue[i]) if (queue[i].id == id) begin
          found = i;
          break;
        end
        if (found < 0) begin
          fail($sformatf("port %0d tx: %s frame %0d out of order, expected %0d", port, what, id, queue[0].id));
          return null;
        end
        repeat (found) begin
          frame_c lost;
          lost = queue.pop_front();
          if (!lost.may_drop) fail($sformatf("port %0d tx: %s missing, frame %0d went out", port, lost.name(), id));
        end
      end
      return queue.pop_front();
    endfunction

    function frame_c expected_frame(ref byte unsigned data[$], input bit aborted_frame, input string what);
      bit transmit;
      bit express;
      int tag_port;
      int id;
      frame_c frame;
      if (!tag_of(data, transmit, express, tag_port, id) || !transmit || tag_port != port) begin
        if (!lenient) fail($sformatf("port %0d tx: %s carries no frame of this port", port, what));
        return null;
      end
      if (express) frame = take_expected(exp_q, id, "express");
      else frame = take_expected(pre_q, id, "preemptable");
      return frame;
    endfunction

    // Compare a frame from the line with what its source sent
    function void delivered(frame_c frame, ref byte unsigned data[$], input bit aborted_frame);
      if (frame == null) return;
      if (aborted_frame) begin
        if (frame.error && !(frame.may_error && data.size() < frame.data.size())) begin
          if (data.size() != frame.data.size() || !same_bytes(data, frame.data, data.size()))
            fail($sformatf("port %0d tx: %s ended with /E/ after %0d bytes, not at its check sequence", port,
                           frame.name(), data.size()));
          error_lanes[(position - 1) % 16] = 1;
        end else if (frame.may_error || frame.may_drop || frame.abort_expected || lenient) begin
          if (!same_bytes(data, frame.data, data.size()))
            fail($sformatf("port %0d tx: %s aborted with data that is not its prefix", port, frame.name()));
          // Ended by the line's safety net, the frame was issued whole and counts as sent as well
          if (frame.may_error && !frame.abort_expected && !frame.error) loose[frame.express ? TX_EXP_FRAMES : TX_PRE_FRAMES]++;
        end else fail($sformatf("port %0d tx: %s ended with /E/ after %0d bytes", port, frame.name(), data.size()));
        if (frame.abort_expected && (position - 1) % 16 != 0)
          fail($sformatf("port %0d tx: %s ended by a valid gap with /E/ in lane %0d", port, frame.name(), (position - 1) % 16));
        sent[TX_ABORTS]++;
      end else begin
        if (frame.abort_expected) fail($sformatf("port %0d tx: %s went out whole across a long valid gap", port, frame.name()));
        if (frame.error) fail($sformatf("port %0d tx: %s marked with error went out without /E/", port, frame.name()));
        else if (data.size() != frame.data.size() || !same_bytes(data, frame.data, data.size()))
          fail($sformatf("port %0d tx: %s arrived with %0d bytes or other data", port, frame.name(), data.size()));
        sent[frame.express ? TX_EXP_FRAMES : TX_PRE_FRAMES]++;
      end
    endfunction

    function bit [31:0] check_of(ref byte unsigned body[$]);
      int size;
      size = body.size();
      return {body[size - 1], body[size - 2], body[size - 3], body[size - 4]};
    endfunction

    function void packet(bit [55:0] header, ref byte unsigned body[$]);
      int index;
      int count;
      int size;
      kind_t kind;
      byte unsigned data[$];
      longint first_word;
      longint last_word;
      kind = classify(header, index, count);
      size = body.size();
      first_word = start_position / 16;
      last_word = last_terminate / 16;

      if (!aborted && size < 4) begin
        fail($sformatf("port %0d tx: packet body of %0d bytes", port, size));
        return;
      end
      if (aborted) data = body;
      else for (int i = 0; i < size - 4; i++) data.push_back(body[i]);

      if (hold_active && (kind == KIND_START || kind == KIND_CONTINUE) && $realtime - hold_since > hold_latency_ns)
        fail($sformatf("port %0d tx: preemptable packet started %0.1f ns into a hold", port, $realtime - hold_since));

      case (kind)
        KIND_BAD: fail($sformatf("port %0d tx: bad header %014x", port, header));

        KIND_EXPRESS: begin
          frame_c frame;
          bit transmit;
          bit express;
          int tag_port;
          int id;
          if (!aborted && check_of(body) != fcs_of(data, 0, data.size()))
            fail($sformatf("port %0d tx: express packet with a bad FCS", port));
          frame = expected_frame(data, aborted, "express packet");
          if (frame != null) begin
            if (!frame.express) begin
              if (pre_mode == 1) fail($sformatf("port %0d tx: %s sent with SFD while preemption is active", port, frame.name()));
              if (open) fail($sformatf("port %0d tx: %s sent with SFD inside an open preemptable frame", port, frame.name()));
              delivered(frame, data, aborted);
              boundary(frame, frame.global_word + frame.words(), frame.global_word, 0, 0);
            end else begin
              express_seen(frame.id);
              delivered(frame, data, aborted);
            end
            if (aborted) report_bad_words(first_word, last_word);
          end
          last_express_at = $realtime;
        end

        KIND_START: begin
          if (pre_mode == 0) fail($sformatf("port %0d tx: SMD-S while preemption is not active", port));
          if (open && !lenient) fail($sformatf("port %0d tx: SMD-S while frame of index %0d is open", port, open_index));
          if (index != next_index && !lenient)
            fail($sformatf("port %0d tx: SMD-S index %0d, expected %0d", port, index, next_index));
          next_index = (index + 1) % 4;
          open = 1;
          open_index = index;
          next_count = 0;
          assembled.delete();
          open_frame = expected_frame(data, aborted, "SMD-S packet");
          if (open_frame != null) begin
            if (open_frame.express) begin
              fail($sformatf("port %0d tx: express frame %0d sent with SMD-S", port, open_frame.id));
              open_frame = null;
            end
          end
          fragment(body, data, first_word, last_word);
        end

        KIND_CONTINUE: begin
          if (!open) begin
            fail($sformatf("port %0d tx: SMD-C with no open frame", port));
            return;
          end
          if (index != open_index) fail($sformatf("port %0d tx: SMD-C index %0d in frame of index %0d", port, index, open_index));
          if (count != next_count) fail($sformatf("port %0d tx: fragment count %0d, expected %0d", port, count, next_count));
          next_count = (count + 1) % 4;
          sent[TX_FRAGMENTS]++;
          fragment(body, data, first_word, last_word);
        end

        KIND_VERIFY, KIND_RESPOND: begin
          bit good;
          good = !aborted && size == VERIFY_DATA_BYTES + 4 && check_of(body) == verify_mcrc();
          for (int i = 0; i < size - 4; i++) if (body[i] != 0) good = 0;
          if (!good) fail($sformatf("port %0d tx: bad %s packet", port, kind == KIND_VERIFY ? "verify" : "respond"));
          if (open) fail($sformatf("port %0d tx: %s packet inside an open preemptable frame", port,
                                   kind == KIND_VERIFY ? "verify" : "respond"));
          if (kind == KIND_VERIFY) verify_times.push_back($realtime);
          else respond_times.push_back($realtime);
        end
        default: ;
      endcase
    endfunction

    function void fragment(ref byte unsigned body[$], ref byte unsigned data[$], input longint first_word,
                           input longint last_word);
      int prior;
      bit [31:0] check;
      prior = assembled.size();
      foreach (data[i]) assembled.push_back(data[i]);
      if (aborted) begin
        if (open_frame != null) delivered(open_frame, assembled, 1);
        report_bad_words(first_word, last_word);
        open = 0;
        open_frame = null;
        return;
      end
      check = check_of(body);
      if (check == fcs_of(assembled, 0, assembled.size())) begin
        if (data.size() < MIN_FRAGMENT_BYTES)
          fail($sformatf("port %0d tx: last fragment of %0d bytes", port, data.size()));
        if (open_frame != null) begin
          delivered(open_frame, assembled, 0);
          boundary(open_frame, open_frame.global_word + open_frame.words(), open_frame.global_word + prior / 16, 0, 1);
        end
        open = 0;
        open_frame = null;
      end else if (check == (fcs_of(assembled, 0, assembled.size()) ^ MCRC_MASK)) begin
        if (data.size() % 16 != 0 || data.size() < 64)
          fail($sformatf("port %0d tx: fragment of %0d bytes that is not the last", port, data.size()));
        if (open_frame != null) begin
          if (open_frame.data.size() - assembled.size() < MIN_FRAGMENT_BYTES)
            fail($sformatf("port %0d tx: cut leaves %0d bytes of %s", port, open_frame.data.size() - assembled.size(),
                           open_frame.name()));
          boundary(open_frame, open_frame.global_word + assembled.size() / 16, open_frame.global_word + prior / 16, 1, 1);
        end
      end else begin
        fail($sformatf("port %0d tx: fragment of %0d bytes with neither FCS nor mCRC", port, data.size()));
        report_bad_words(first_word, last_word);
        open = 0;
        open_frame = null;
      end
    endfunction

    // Transmit reset: the line goes to idles wherever it is, and the core half starts over
    function void transmit_reset();
      tx_reset_state = 1;
    endfunction

    function void transmit_reset_done();
      tx_reset_state = 0;
      in_packet = 0;
      need_terminate = 0;
      have_terminate = 0;
      deficits = 8'h01;
      drop_open();
      next_index = 0;
    endfunction

    function void drop_open();
      open = 0;
      open_frame = null;
      assembled.delete();
      foreach (reasons[i]) reasons[i].retired = 1;
      reasons.delete();
    endfunction

    function void mark_in_flight();
      foreach (exp_q[i]) if (exp_q[i].started) exp_q[i].may_drop = 1;
      foreach (pre_q[i]) if (pre_q[i].started) pre_q[i].may_drop = 1;
    endfunction
  endclass

  // RECEIVE STREAM CHECKER

  class stream_checker;
    string name;
    int port;
    bit express;
    rx_reference reference;
    bit in_frame;
    bit after_reset;
    byte unsigned data[$];
    int last_bytes;         // bytes of the end word
    bit held;               // last cycle offered a word that was not taken
    bit [127:0] held_data;
    bit [8:0] held_flags;
    int good_frames;        // since the last core reset
    int error_frames;
    int overflow_errors;
    int missing_frames;     // expected frames that never arrived
    longint lost_words;

    function new(string name, int port, bit express, rx_reference reference);
      this.name = name;
      this.port = port;
      this.express = express;
      this.reference = reference;
    endfunction

    function void core_reset();
      in_frame = 0;
      after_reset = 1;
      held = 0;
      data.delete();
      good_frames = 0;
      error_frames = 0;
      overflow_errors = 0;
    endfunction

    // A frame that a long rx_exp_ready stall could take was counted as good by the reference
    function void resolve(frame_c head, int outcome);
      if (outcome != 1 && head.in_window) lost_words += head.last_word - head.first_word + 1;
      if (outcome == 3) missing_frames++;
      if (head.overflow_window && outcome != 1 && !head.must_error) begin
        reference.counters[RX_EXP_FRAMES]--;
        reference.counters[RX_EXP_OVERFLOWS]++;
      end
      if (head.overflow_window && outcome == 2) overflow_errors++;
    endfunction

    function void cycle(bit valid, bit ready, bit [127:0] word, bit start, bit last, bit [4:0] bytes, bit error,
                        bit resetting);
      bit [8:0] flags;
      flags = {valid, start, last, bytes, error};
      if (held && !resetting) begin
        if (!valid) fail($sformatf("port %0d %s: valid dropped before the word was taken", port, name));
        else if (word != held_data || flags != held_flags)
          fail($sformatf("port %0d %s: word changed before it was taken", port, name));
      end
      held = valid && !ready;
      held_data = word;
      held_flags = flags;
      if (!(valid && ready)) return;

      if (bytes == 0 || bytes > 16) fail($sformatf("port %0d %s: bytes %0d", port, name, bytes));
      if (!last && bytes != 16) fail($sformatf("port %0d %s: word of %0d bytes before the end", port, name, bytes));
      if (error && !last) fail($sformatf("port %0d %s: error before the end word", port, name));
      if (start) begin
        if (in_frame) fail($sformatf("port %0d %s: start inside a frame", port, name));
        in_frame = 1;
        after_reset = 0;
        data.delete();
      end else if (!in_frame) begin
        fail($sformatf("port %0d %s: word outside a frame%s", port, name, after_reset ? " after a core reset" : ""));
        return;
      end
      for (int i = 0; i < bytes && i < 16; i++) data.push_back(word[8*i +: 8]);
      last_bytes = bytes;
      if (last) begin
        in_frame = 0;
        frame_done(error);
      end
    endfunction

    function void frame_done(bit error);
      frame_c head;
      bit transmit;
      bit frame_express;
      int tag_port;
      int id;
      bit has_tag;
      has_tag = tag_of(data, transmit, frame_express, tag_port, id);
      if (!error && (data.size() < MIN_FRAME_BYTES || data.size() > MAX_FRAME_BYTES))
        fail($sformatf("port %0d %s: good frame of %0d bytes", port, name, data.size()));
      if (data.size() > MAX_FRAME_BYTES) fail($sformatf("port %0d %s: frame of %0d bytes", port, name, data.size()));

      while (has_tag && queue_size() > 0) begin
        frame_c first;
        first = queue_head();
        if (first.id == id || !first.may_drop) break;
        resolve(queue_pop(), 3);
      end
      if (queue_size() == 0) begin
        fail($sformatf("port %0d %s: unexpected frame of %0d bytes%s", port, name, data.size(), error ? " with error" : ""));
        return;
      end
      if (has_tag && queue_head().id != id) begin
        int found;
        found = -1;
        for (int i = 0; i < queue_size(); i++) if (queue_at(i).id == id) begin
          found = i;
          break;
        end
        if (found < 0) begin
          fail($sformatf("port %0d %s: frame %0d arrived, expected %0d", port, name, id, queue_head().id));
          return;
        end
        repeat (found) begin
          frame_c lost;
          lost = queue_pop();
          if (!lost.may_drop) fail($sformatf("port %0d %s: frame %0d missing, frame %0d arrived", port, name, lost.id, id));
            resolve(lost, 3);
        end
      end
      head = queue_pop();

      if (error) begin
        error_frames++;
        resolve(head, 2);
        if (!(head.must_error || head.may_error || head.may_drop)) begin
          fail($sformatf("port %0d %s: frame %0d of %0d bytes ended with error", port, name, head.id, data.size()));
        end else if (head.exact_error && (data.size() != head.data.size() || !same_bytes(data, head.data, data.size())))
          fail($sformatf("port %0d %s: frame %0d with a bad FCS arrived with %0d bytes or other data (sent %0d)", port, name,
                         head.id, data.size(), head.data.size()));
        // The end word of a frame cut short by an error carries no stated content
        else if (!same_bytes(data, head.data, head.compare_limit >= 0 && head.compare_limit < data.size() - last_bytes ?
                                              head.compare_limit : data.size() - last_bytes)) begin
          int first_difference;
          first_difference = 0;
          while (first_difference < data.size() && first_difference < head.data.size() &&
                 data[first_difference] == head.data[first_difference]) first_difference++;
          fail($sformatf("port %0d %s: frame %0d ended with error and %0d bytes that are not its prefix (from byte %0d)",
                         port, name, head.id, data.size(), first_difference));
        end
        else if (head.must_error && !head.may_error && head.data.size() == MAX_FRAME_BYTES && data.size() != MAX_FRAME_BYTES)
          fail($sformatf("port %0d %s: long frame %0d cut at %0d bytes", port, name, head.id, data.size()));
      end else begin
        good_frames++;
        if (head.must_error) begin
          fail($sformatf("port %0d %s: frame %0d arrived without error", port, name, head.id));
          resolve(head, 2);
        end else if (data.size() != head.data.size() || !same_bytes(data, head.data, data.size())) begin
          fail($sformatf("port %0d %s: frame %0d arrived with %0d bytes or other data (sent %0d)", port, name, head.id,
                         data.size(), head.data.size()));
          resolve(head, 2);
        end else resolve(head, 1);
      end
    endfunction

    function int queue_size();
      return express ? reference.exp_q.size() : reference.pre_q.size();
    endfunction

    function frame_c queue_head();
      return express ? reference.exp_q[0] : reference.pre_q[0];
    endfunction

    function frame_c queue_at(int i);
      return express ? reference.exp_q[i] : reference.pre_q[i];
    endfunction

    function frame_c queue_pop();
      return express ? reference.exp_q.pop_front() : reference.pre_q.pop_front();
    endfunction

    // Frames still waiting at the end of a run
    function void finish();
      while (queue_size() > 0) begin
        frame_c head;
        head = queue_pop();
        if (!head.may_drop)
          fail($sformatf("port %0d %s: frame %0d of %0d bytes never arrived", port, name, head.id, head.data.size()));
        resolve(head, 3);
      end
    endfunction
  endclass

  // TRANSMIT STREAM SOURCE

  typedef struct packed {
    bit         valid;
    bit [127:0] data;
    bit         start;
    bit         last;
    bit [4:0]   bytes;
    bit         error;
  } beat_t;

  class tx_source;
    int port;
    bit express;
    frame_c frames[$];
    frame_c current;
    int word;
    int pause;
    bit gap_done;
    bit stray;              // current holds words with no start
    longint words_taken;
    int discards;           // runs the block must count in TX_DISCARDS

    function new(int port, bit express);
      this.port = port;
      this.express = express;
    endfunction

    function bit idle();
      return current == null && frames.size() == 0;
    endfunction

    function bit mid_frame();
      if (current == null) return 0;
      return current.started;
    endfunction

    function int words_left();
      return current == null ? 0 : current.words() - word;
    endfunction

    // Word taken at this edge. Returns 1 for a start word.
    function bit accept();
      bit was_start;
      was_start = 0;
      if (current == null) return 0;
      if (word == 0 && !stray) begin
        current.global_word = words_taken;
        current.started = 1;
        was_start = 1;
      end
      if (!stray) words_taken++;
      word++;
      if (word >= current.words() || word == current.give_up) begin
        current = null;
        stray = 0;
      end
      return was_start;
    endfunction

    function beat_t next_beat();
      beat_t beat;
      beat = '0;
      if (current == null && frames.size() > 0) begin
        current = frames.pop_front();
        word = 0;
        gap_done = 0;
        stray = current.id < 0;
      end
      if (current == null) return beat;
      if (current.gap_after >= 0 && word == current.gap_after && !gap_done) begin
        pause = current.gap_cycles;
        gap_done = 1;
      end
      if (pause > 0) begin
        pause--;
        return beat;
      end
      beat.valid = 1;
      beat.start = word == 0 && !stray;
      beat.last = word == current.words() - 1;
      beat.bytes = 5'(beat.last ? current.data.size() - 16 * word : 16);
      beat.error = beat.last && current.error;
      for (int i = 0; i < 16; i++) begin
        int at;
        at = 16 * word + i;
        beat.data[8*i +: 8] = at < current.data.size() ? current.data[at] : 8'hCC;
      end
      return beat;
    endfunction

    // Core reset: the source is reset with the block, so its open frame ends here
    function void abandon();
      if (current != null) begin
        if (current.started) current.may_drop = 1;
        if (current.started || stray) begin
          current = null;
          stray = 0;
        end
      end
      pause = 0;
    endfunction
  endclass

  // AXI4-LITE MASTER

  class axi_op;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe = 4'hF;
    int address_delay;      // cfg_clk cycles before awvalid or arvalid
    int data_delay;         // cfg_clk cycles before wvalid
    int ready_delay;        // cfg_clk cycles before bready or rready
    bit [31:0] read_data;
    bit [1:0] response;
    bit done;
  endclass

  typedef struct packed {
    bit        awvalid;
    bit [11:0] awaddr;
    bit        wvalid;
    bit [31:0] wdata;
    bit [3:0]  wstrb;
    bit        bready;
    bit        arvalid;
    bit [11:0] araddr;
    bit        rready;
  } axi_request_t;

  typedef struct packed {
    bit        awready;
    bit        wready;
    bit        bvalid;
    bit [1:0]  bresp;
    bit        arready;
    bit        rvalid;
    bit [31:0] rdata;
    bit [1:0]  rresp;
  } axi_response_t;

  // Steps once per cfg_clk rising edge, with the slave's outputs sampled before it
  class axi_master;
    int port;
    axi_op writes[$];
    axi_op reads[$];
    axi_op write_op;
    axi_op read_op;
    bit address_done;
    bit data_done;
    bit write_accepted;
    bit read_accepted;
    int address_wait;
    int data_wait;
    int bready_wait;
    int read_wait;
    int rready_wait;
    bit response_held;
    bit read_held;
    axi_response_t last;
    axi_request_t out;

    function new(int port);
      this.port = port;
    endfunction

    function bit busy();
      return write_op != null || read_op != null || writes.size() > 0 || reads.size() > 0;
    endfunction

    function axi_request_t step(axi_response_t in);
      if (response_held && (!in.bvalid || in.bresp != last.bresp))
        fail($sformatf("port %0d AXI: bvalid or bresp changed before bready", port));
      if (read_held && (!in.rvalid || in.rdata != last.rdata || in.rresp != last.rresp))
        fail($sformatf("port %0d AXI: rvalid, rdata or rresp changed before rready", port));
      if (in.bvalid && !write_accepted) fail($sformatf("port %0d AXI: bvalid with no write accepted", port));
      if (in.rvalid && !read_accepted) fail($sformatf("port %0d AXI: rvalid with no read accepted", port));
      response_held = in.bvalid && !out.bready;
      read_held = in.rvalid && !out.rready;
      last = in;

      if (out.awvalid && in.awready) begin
        out.awvalid = 0;
        address_done = 1;
      end
      if (out.wvalid && in.wready) begin
        out.wvalid = 0;
        data_done = 1;
      end
      if (out.arvalid && in.arready) begin
        out.arvalid = 0;
        read_accepted = 1;
      end
      if (in.bvalid && out.bready && write_op != null) begin
        write_op.response = in.bresp;
        write_op.done = 1;
        write_op = null;
        write_accepted = 0;
        out.bready = 0;
      end
      if (in.rvalid && out.rready && read_op != null) begin
        read_op.read_data = in.rdata;
        read_op.response = in.rresp;
        read_op.done = 1;
        read_op = null;
        read_accepted = 0;
        out.rready = 0;
      end
      if (address_done && data_done && write_op != null) write_accepted = 1;

      if (write_op == null && writes.size() > 0) begin
        write_op = writes.pop_front();
        address_done = 0;
        data_done = 0;
        address_wait = write_op.address_delay;
        data_wait = write_op.data_delay;
        bready_wait = write_op.ready_delay;
      end
      if (write_op != null) begin
        if (!address_done && !out.awvalid) begin
          if (address_wait > 0) address_wait--;
          else begin
            out.awvalid = 1;
            out.awaddr = write_op.address;
          end
        end
        if (!data_done && !out.wvalid) begin
          if (data_wait > 0) data_wait--;
          else begin
            out.wvalid = 1;
            out.wdata = write_op.data;
            out.wstrb = write_op.strobe;
          end
        end
        if (!out.bready) begin
          if (bready_wait > 0) bready_wait--;
          else out.bready = 1;
        end
      end

      if (read_op == null && reads.size() > 0) begin
        read_op = reads.pop_front();
        read_wait = read_op.address_delay;
        rready_wait = read_op.ready_delay;
      end
      if (read_op != null) begin
        if (!read_accepted && !out.arvalid) begin
          if (read_wait > 0) read_wait--;
          else begin
            out.arvalid = 1;
            out.araddr = read_op.address;
          end
        end
        if (!out.rready) begin
          if (rready_wait > 0) rready_wait--;
          else out.rready = 1;
        end
      end
      return out;
    endfunction
  endclass

endpackage
