// Decoder types and constants

package ldpc_pkg;

  // Code and lanes
  localparam int LANES = 16;
  localparam int ROWS = 4;
  localparam int COLUMNS = 36;
  localparam int POSITIONS = 36;
  localparam int DATA_COLUMNS = 32;
  localparam int FRAME_BEATS = COLUMNS * POSITIONS;
  localparam int OUTPUT_BEATS = DATA_COLUMNS * 9;

  // Check state
  localparam int CHECK_BITS = 12;
  localparam int WORD_BITS = LANES * CHECK_BITS;
  localparam int RF_PARTS = 3;

  // Sign and LLR words
  localparam int SIGN_BITS = 64;
  localparam int SIGN_PARTS = 3;
  localparam int SIGN_ROW_BITS = 8;
  localparam int LLR_BITS = 3;
  localparam int LLR_WORD_BITS = LANES * LLR_BITS;
  localparam int LLR_ROW_BITS = 11;

  // Schedule
  localparam int CLOSING_BUBBLE = 14;
  localparam int MINSUM_OFFSET = 1;

  // Configuration defaults
  localparam logic [5:0] DEFAULT_LIMIT = 6'd16;
  localparam logic [3:0] DEFAULT_WINDOW = 4'd2;
  localparam logic [11:0] DEFAULT_THRESHOLDS = {3'd4, 3'd3, 3'd3, 3'd2};

  // Packet types
  localparam logic [3:0] PACKET_FRAME = 4'h1;
  localparam logic [3:0] PACKET_CONFIG = 4'h2;

  // Configuration addresses
  localparam logic [7:0] ADDR_LIMIT = 8'd144;
  localparam logic [7:0] ADDR_THRESHOLDS = 8'd145;
  localparam logic [7:0] ADDR_WINDOW = 8'd146;

  typedef struct packed {
    logic       syndrome;
    logic       parity;
    logic [5:0] index;
    logic [1:0] min2;
    logic [1:0] min1;
  } check_t;

  // Loop control, issued at R0 and carried to R8
  typedef struct packed {
    logic                              valid;
    logic [5:0]                        column;
    logic                              first_column;
    logic                              last_column;
    logic                              minsum;
    logic                              first_pass;
    logic                              seeded;
    logic                              write_decisions;
    logic                              field;
    logic [ROWS-1:0][3:0]              rotation;
    logic [ROWS-1:0][5:0]              rf_row;
    logic                              sign_bank;
    logic [1:0]                        sign_part;
    logic [SIGN_ROW_BITS-1:0]          sign_row;
  } loop_ctrl_t;

  // Finished frame, from the mode controller to the output
  typedef struct packed {
    logic [15:0] tag;
    logic [5:0]  passes;
    logic        passed;
    logic        switched;
    logic [5:0]  switch_pass;
    logic        length_error;
    logic        field;
  } frame_status_t;

  // Default shift table
  function automatic logic [9:0] default_shift(input int row, input int column);
    int a;
    int c;
    int b;
    int s;
    a = (row == 0) ? 1 : (row == 1) ? 3 : (row == 2) ? 7 : 11;
    c = (row == 0) ? 0 : (row == 1) ? 101 : (row == 2) ? 233 : 419;
    b = ((13 * column) % 72) + 72 * ((5 * column) % 8);
    s = (a * b + c) % 576;
    default_shift = {4'(s / 36), 6'(s % 36)};
  endfunction

endpackage
