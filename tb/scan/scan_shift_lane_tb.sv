// Scan shift through every chain of match_lane
`timescale 1ns/1ps
module scan_shift_lane_tb;

  localparam real PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic done;
  int errors;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  match_lane dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .feed_valid(1'b0),
    .feed_ready(),
    .feed_kind(2'd0),
    .feed_data(28'd0),
    .token_valid(),
    .token_ready(1'b1),
    .token_data(),
    .restore_valid(1'b0),
    .restore_ready(),
    .restore_data(256'd0),
    .checkpoint_valid(),
    .checkpoint_ready(1'b1),
    .checkpoint_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(.FIRST(0), .COUNT(20), .CHAINS(20)) u_core (
    .clk(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done),
    .errors(errors)
  );

  initial begin
    wait (done);
    if (errors == 0) begin
      $display("SCAN PASS 20 chains");
    end else begin
      $display("SCAN FAIL %0d bits wrong", errors);
    end
    $finish;
  end

endmodule
