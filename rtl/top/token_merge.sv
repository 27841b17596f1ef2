// Token merge: one egress beat a cycle, slot i for lane i
//
// Each lane's token bus enters a two-entry register at the east edge. Every cycle
// the beat register takes whatever head tokens are present, kind 0 in the other
// slots, so the merge never waits on a lane. The egress register drives the port
// from flops, with a skid entry that loads with every beat, so out_ready steers
// only the main register's enable.
module token_merge
  import match_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           token_valid,
  output logic [3:0]           token_ready,
  input  logic [3:0][31:0]     token_data,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [127:0]         out_data,

  output logic [3:0]           end_token_left
);

  logic [3:0]          head_valid;
  logic [3:0]          head_ready;
  logic [3:0][31:0]    head_data;
  logic                beat_valid;
  logic                beat_ready;
  logic [127:0]        beat_data;
  logic                beat_load;
  logic                beat_take;
  logic                main_load;
  logic [3:0]          beat_end;
  logic [3:0]          skid_end;
  logic [3:0]          out_end;
  logic                main_clk;
  logic                skid_valid;
  logic [127:0]        skid_data;
  logic [127:0]        beat_next;

  // Input registers at the east edge
  for (genvar lane = 0; lane < 4; lane++) begin : g_input
    pipe_stage #(
      .WIDTH(32)
    ) u_input_reg (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(token_valid[lane]),
      .in_ready(token_ready[lane]),
      .in_data(token_data[lane]),
      .out_valid(head_valid[lane]),
      .out_ready(head_ready[lane]),
      .out_data(head_data[lane])
    );
  end

  // Beat register
  assign beat_load = !beat_valid || beat_ready;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_ready[lane] = beat_load;
      beat_next[32 * lane +: 32] = head_valid[lane] ? head_data[lane] : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= |head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data <= beat_next;
    end
  end

  // Egress register
  //
  // out_data comes straight from flops. out_ready (410 ps outside) reaches only the
  // main register's load enable and the skid flag, and the skid register loads
  // with every beat taken, whether or not it is needed.
  assign beat_ready = !skid_valid;
  assign beat_take = beat_valid && beat_ready;
  assign main_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid || beat_take;
      end
      if (main_load) begin
        skid_valid <= 1'b0;
      end else if (beat_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : beat_data;
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      out_end <= skid_valid ? skid_end : beat_end;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      skid_data <= beat_data;
      skid_end <= beat_end;
    end
  end

  // End tokens leaving the port, reported a cycle later
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_end[lane] = (beat_data[32 * lane + 30 +: 2] == TOKEN_END);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_token_left <= '0;
    end else begin
      end_token_left <= {4{out_valid && out_ready}} & out_end;
    end
  end

endmodule
