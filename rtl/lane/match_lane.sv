// One lane partition: hashing, head banks, window copies, compare and token FIFO
module match_lane
  import match_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         feed_valid,
  output logic         feed_ready,
  input  logic [1:0]   feed_kind,
  input  logic [27:0]  feed_data,

  output logic         token_valid,
  input  logic         token_ready,
  output logic [31:0]  token_data,

  input  logic         restore_valid,
  output logic         restore_ready,
  input  logic [255:0] restore_data,

  output logic         checkpoint_valid,
  input  logic         checkpoint_ready,
  output logic [127:0] checkpoint_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
