// Shared sizes and codes of the match engine
package match_pkg;

  // Sizing
  localparam int WAYS = 4;
  localparam int LANES = 4;
  localparam int STREAMS = 64;
  localparam int SLOTS = 8;
  localparam int WINDOW_BYTES = 4096;
  localparam int MAX_MATCH = 32;
  localparam int MIN_MATCH = 3;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 20;
  localparam int TOP_CORE_SCAN_CHAINS = 20;
  localparam int TOP_FABRIC_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS;

  // Token kinds, bits 31:30 of a token
  localparam logic [1:0] TOKEN_NONE = 2'd0;
  localparam logic [1:0] TOKEN_LITERAL = 2'd1;
  localparam logic [1:0] TOKEN_MATCH = 2'd2;
  localparam logic [1:0] TOKEN_END = 2'd3;

  // Feed item kinds
  localparam logic [1:0] FEED_BYTE = 2'd0;
  localparam logic [1:0] FEED_LAST = 2'd1;
  localparam logic [1:0] FEED_FLUSH = 2'd2;
  localparam logic [1:0] FEED_START = 2'd3;

  // Configuration register addresses
  localparam logic [7:0] CFG_MAX_LENGTH = 8'h00;
  localparam logic [7:0] CFG_MAX_DISTANCE = 8'h01;
  localparam logic [7:0] CFG_STREAM_RESET = 8'h02;
  localparam logic [7:0] CFG_OPEN_SEGMENT = 8'h03;

  // Spill port commands, in the header beat
  localparam logic [1:0] CMD_SPILL = 2'd1;
  localparam logic [1:0] CMD_FILL = 2'd2;

endpackage
