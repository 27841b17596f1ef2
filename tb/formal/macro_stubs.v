// Lane macros for the proofs: every read port returns any value in every cycle
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = $anyseq;
endmodule

module fakeregfile_128x64 (
  output [63:0] rdata_out,
  input  [6:0]  raddr_in,
  input         ren_in,
  input         rclk,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input         wen_in,
  input  [63:0] wmask_in,
  input         wclk
);
  assign rdata_out = $anyseq;
endmodule
