// Shared constants of the MAC merge sublayer.
package mms_pkg;

  // PCS control characters
  localparam logic [7:0] PCS_IDLE      = 8'h07;
  localparam logic [7:0] PCS_START     = 8'hFB;
  localparam logic [7:0] PCS_TERMINATE = 8'hFD;
  localparam logic [7:0] PCS_ERROR     = 8'hFE;

  // Preamble and delimiters
  localparam logic [7:0] PREAMBLE = 8'h55;
  localparam logic [7:0] SFD      = 8'hD5;  // also SMD-E
  localparam logic [7:0] SMD_V    = 8'h07;
  localparam logic [7:0] SMD_R    = 8'h19;

  localparam logic [7:0] SMD_S [4] = '{8'hE6, 8'h4C, 8'h7F, 8'hB3};
  localparam logic [7:0] SMD_C [4] = '{8'h61, 8'h52, 8'h9E, 8'h2A};
  localparam logic [7:0] FRAG_COUNT [4] = '{8'hE6, 8'h4C, 8'h7F, 8'hB3};

  // The mCRC is the FCS with its last two bytes on the line inverted
  localparam logic [31:0] MCRC_MASK = 32'hFFFF_0000;

  // Frame and fragment sizes in bytes, FCS and mCRC excluded
  localparam int MIN_FRAME_BYTES    = 60;
  localparam int MAX_FRAME_BYTES    = 2000;
  localparam int MIN_FRAGMENT_BYTES = 60;
  localparam int VERIFY_DATA_BYTES  = 60;

  // Transmit inter-packet gap, bytes from /T/ to /S/
  localparam int IPG_BYTES = 12;
  localparam int DIC_MAX   = 7;

  // Receive express elastic buffer, words
  localparam int EXP_BUFFER_WORDS = 8;

  // Verification
  localparam int VERIFY_LIMIT        = 3;
  localparam int VERIFY_TICK_CYCLES  = 1024;
  localparam logic [15:0] VERIFY_TIME_RESET = 16'd12207;

  typedef enum logic [2:0] {
    VERIFY_INITIAL   = 3'd0,
    VERIFY_VERIFYING = 3'd1,
    VERIFY_SUCCEEDED = 3'd2,
    VERIFY_FAILED    = 3'd3,
    VERIFY_DISABLED  = 3'd4
  } verify_status_t;

  // Running CRC: cycles from a final beat at the input to its result
  localparam int CRC_RESULT_LATENCY = 4;

  // Express cut bound, core cycles from the stream input register to the transmit FIFO write port
  localparam int EXPRESS_CUT_BOUND = 9;

endpackage
