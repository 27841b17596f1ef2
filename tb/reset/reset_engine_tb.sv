// Four-state reset of match_engine with idle inputs
`timescale 1ns/1ps
module reset_engine_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int SYNC_STAGES = 2;
  localparam int CHECK_CYCLES = 400;
  localparam int CORE_COUNT = 19;
  localparam int FABRIC_COUNT = 3;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic in_ready;
  logic out_valid;
  logic [127:0] out_data;
  logic spill_valid;
  logic [127:0] spill_data;
  logic spill_header;
  logic fill_ready;
  logic [103:0] scan_out;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;
  end

  match_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(64'd0),
    .in_tag(6'd0),
    .in_bytes(4'd0),
    .in_last(1'b0),
    .in_config(1'b0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .spill_valid(spill_valid),
    .spill_ready(1'b1),
    .spill_data(spill_data),
    .spill_header(spill_header),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data(128'd0),
    .fill_last(1'b0),
    .scan_en(1'b0),
    .scan_in(104'd0),
    .scan_out(scan_out)
  );

  // Watched outputs, a bit each. scan_out counts as one, unknown when any of its bits is.
  logic [CORE_COUNT-1:0] core_watch;
  logic [FABRIC_COUNT-1:0] fabric_watch;
  string core_names [CORE_COUNT] = '{
    "in_ready", "out_valid", "scan_out",
    "u_lane0.feed_ready", "u_lane0.token_valid", "u_lane0.restore_ready", "u_lane0.checkpoint_valid",
    "u_lane1.feed_ready", "u_lane1.token_valid", "u_lane1.restore_ready", "u_lane1.checkpoint_valid",
    "u_lane2.feed_ready", "u_lane2.token_valid", "u_lane2.restore_ready", "u_lane2.checkpoint_valid",
    "u_lane3.feed_ready", "u_lane3.token_valid", "u_lane3.restore_ready", "u_lane3.checkpoint_valid"};
  string fabric_names [FABRIC_COUNT] = '{"spill_valid", "spill_header", "fill_ready"};

  assign core_watch = {
    dut.u_lane3.checkpoint_valid, dut.u_lane3.restore_ready, dut.u_lane3.token_valid, dut.u_lane3.feed_ready,
    dut.u_lane2.checkpoint_valid, dut.u_lane2.restore_ready, dut.u_lane2.token_valid, dut.u_lane2.feed_ready,
    dut.u_lane1.checkpoint_valid, dut.u_lane1.restore_ready, dut.u_lane1.token_valid, dut.u_lane1.feed_ready,
    dut.u_lane0.checkpoint_valid, dut.u_lane0.restore_ready, dut.u_lane0.token_valid, dut.u_lane0.feed_ready,
    ^scan_out, out_valid, in_ready};
  assign fabric_watch = {fill_ready, spill_header, spill_valid};

  int core_unknown [CORE_COUNT];
  int fabric_unknown [FABRIC_COUNT];
  int core_ready_cycle = -1;
  logic core_done = 1'b0;
  logic fabric_done = 1'b0;

  // Pins fall before the first edge of either clock, and rise between edges
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
  end

  initial begin
    #0.2;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_NS / 4);
    core_rst_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge core_clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (in_ready === 1'b1 && core_ready_cycle < 0) begin
        core_ready_cycle = cycle;
      end
      for (int k = 0; k < CORE_COUNT; k++) begin
        if ($isunknown(core_watch[k])) begin
          if (core_unknown[k] == 0) begin
            $error("%s is %b in core cycle %0d after the synchronized release", core_names[k], core_watch[k], cycle);
          end
          core_unknown[k]++;
        end
      end
    end
    core_done = 1'b1;
  end

  initial begin
    #0.2;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #(FABRIC_PERIOD_NS / 4);
    fabric_rst_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge fabric_clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge fabric_clk);
      for (int k = 0; k < FABRIC_COUNT; k++) begin
        if ($isunknown(fabric_watch[k])) begin
          if (fabric_unknown[k] == 0) begin
            $error("%s is %b in fabric cycle %0d after the synchronized release", fabric_names[k], fabric_watch[k],
                   cycle);
          end
          fabric_unknown[k]++;
        end
      end
    end
    fabric_done = 1'b1;
  end

  // Verdict
  initial begin
    int failed;
    wait (core_done && fabric_done);
    failed = 0;
    for (int k = 0; k < CORE_COUNT; k++) begin
      $display("WATCH %s unknown in %0d of %0d core cycles", core_names[k], core_unknown[k], CHECK_CYCLES);
      failed += (core_unknown[k] != 0);
    end
    for (int k = 0; k < FABRIC_COUNT; k++) begin
      $display("WATCH %s unknown in %0d of %0d fabric cycles", fabric_names[k], fabric_unknown[k], CHECK_CYCLES);
      failed += (fabric_unknown[k] != 0);
    end
    $display("FIGURE in_ready_first_cycle %0d", core_ready_cycle);
    if (failed == 0) begin
      $display("RESET PASS %0d outputs known", CORE_COUNT + FABRIC_COUNT);
    end else begin
      $display("RESET FAIL %0d outputs unknown", failed);
    end
    $finish;
  end

endmodule
