// Scan shift through every chain of match_engine and its four lanes
`timescale 1ns/1ps
module scan_shift_engine_tb;

  localparam real PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [103:0] scan_in;
  logic [103:0] scan_out;
  logic core_done;
  logic fabric_done;
  int core_errors;
  int fabric_errors;

  // The fabric clock starts three cycles late, so a fabric chain clocked by
  // core_clk shifts out of step with its own pattern.
  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(3.25 * PERIOD_NS);
    forever #(PERIOD_NS / 2) fabric_clk = ~fabric_clk;
  end

  match_engine dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(64'd0),
    .in_tag(6'd0),
    .in_bytes(4'd0),
    .in_last(1'b0),
    .in_config(1'b0),
    .out_valid(),
    .out_ready(1'b1),
    .out_data(),
    .spill_valid(),
    .spill_ready(1'b1),
    .spill_data(),
    .spill_header(),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_data(128'd0),
    .fill_last(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(.FIRST(0), .COUNT(100), .CHAINS(104)) u_core (
    .clk(core_clk),
    .scan_in(scan_in[99:0]),
    .scan_out(scan_out[99:0]),
    .done(core_done),
    .errors(core_errors)
  );

  scan_shifter #(.FIRST(100), .COUNT(4), .CHAINS(104)) u_fabric (
    .clk(fabric_clk),
    .scan_in(scan_in[103:100]),
    .scan_out(scan_out[103:100]),
    .done(fabric_done),
    .errors(fabric_errors)
  );

  initial begin
    wait (core_done && fabric_done);
    if (core_errors + fabric_errors == 0) begin
      $display("SCAN PASS 104 chains");
    end else begin
      $display("SCAN FAIL %0d bits wrong", core_errors + fabric_errors);
    end
    $finish;
  end

endmodule
