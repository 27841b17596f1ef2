// Match engine top: ingress parser, context store, spill and fill, token merge, four lanes
module match_engine
  import match_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [5:0]   in_tag,
  input  logic [3:0]   in_bytes,
  input  logic         in_last,
  input  logic         in_config,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  output logic         spill_valid,
  input  logic         spill_ready,
  output logic [127:0] spill_data,
  output logic         spill_header,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic         fill_last,

  input  logic         scan_en,
  input  logic [83:0]  scan_in,
  output logic [83:0]  scan_out
);

endmodule
