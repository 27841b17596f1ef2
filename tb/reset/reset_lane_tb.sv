// Four-state reset of match_lane with idle inputs
`timescale 1ns/1ps
module reset_lane_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;
  localparam int COUNT = 5;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic feed_ready;
  logic token_valid;
  logic [31:0] token_data;
  logic restore_ready;
  logic checkpoint_valid;
  logic [127:0] checkpoint_data;
  logic [19:0] scan_out;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  match_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .feed_valid(1'b0),
    .feed_ready(feed_ready),
    .feed_kind(2'd0),
    .feed_data(28'd0),
    .token_valid(token_valid),
    .token_ready(1'b1),
    .token_data(token_data),
    .restore_valid(1'b0),
    .restore_ready(restore_ready),
    .restore_data(256'd0),
    .checkpoint_valid(checkpoint_valid),
    .checkpoint_ready(1'b1),
    .checkpoint_data(checkpoint_data),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  logic [COUNT-1:0] watch;
  string names [COUNT] = '{"feed_ready", "token_valid", "restore_ready", "checkpoint_valid", "scan_out"};
  int unknown [COUNT];
  int ready_cycle = -1;

  assign watch = {^scan_out, checkpoint_valid, restore_ready, token_valid, feed_ready};

  // The lane's reset comes from the top's synchronizer, so it falls before
  // the first edge and rises just after an edge.
  initial begin
    int failed;
    #0.1;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (feed_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
      for (int k = 0; k < COUNT; k++) begin
        if ($isunknown(watch[k])) begin
          if (unknown[k] == 0) begin
            $error("%s is %b in cycle %0d after the release", names[k], watch[k], cycle);
          end
          unknown[k]++;
        end
      end
    end

    failed = 0;
    for (int k = 0; k < COUNT; k++) begin
      $display("WATCH %s unknown in %0d of %0d cycles", names[k], unknown[k], CHECK_CYCLES);
      failed += (unknown[k] != 0);
    end
    $display("FIGURE feed_ready_first_cycle %0d", ready_cycle);
    if (failed == 0) begin
      $display("RESET PASS %0d outputs known", COUNT);
    end else begin
      $display("RESET FAIL %0d outputs unknown", failed);
    end
    $finish;
  end

endmodule
