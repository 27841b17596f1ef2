// What the lane holds while it clears its banks, and in the two cycles after
module lane_clearing
  import match_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         feed_valid,
  input logic [1:0]   feed_kind,
  input logic [27:0]  feed_data,
  input logic         token_ready,
  input logic         restore_valid,
  input logic [255:0] restore_data,
  input logic         checkpoint_ready,
  input logic         scan_en,
  input logic [19:0]  scan_in
);

  logic         feed_ready;
  logic         token_valid;
  logic [31:0]  token_data;
  logic         restore_ready;
  logic         checkpoint_valid;
  logic [127:0] checkpoint_data;
  logic [19:0]  scan_out;

  match_lane u_lane (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .feed_valid(feed_valid),
    .feed_ready(feed_ready),
    .feed_kind(feed_kind),
    .feed_data(feed_data),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_data(token_data),
    .restore_valid(restore_valid),
    .restore_ready(restore_ready),
    .restore_data(restore_data),
    .checkpoint_valid(checkpoint_valid),
    .checkpoint_ready(checkpoint_ready),
    .checkpoint_data(checkpoint_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam logic [3:0] CLEARING = 4'd0;
  localparam logic [3:0] CHECKPOINT_CAPTURE = 4'd5;

  // The lane starts in reset, and each property waits for the edges it looks back over
  logic [1:0] age = 2'd0;
  logic       clearing;
  logic       clearing_1;
  logic       clearing_2;

  assign clearing = (u_lane.u_lane_control.state == CLEARING);

  always_ff @(posedge core_clk) begin
    age <= (age == 2'd3) ? age : age + 2'd1;
    clearing_1 <= clearing;
    clearing_2 <= clearing_1;
  end

  // Per way: the compare stages, and the window's own port enables
  logic [3:0] compare_idle;
  logic [3:0] a_idle;
  logic [3:0] c_idle;
  logic [3:0] window_idle;
  logic [3:0] caught_up;

  for (genvar w = 0; w < 4; w++) begin : gen_way
    assign a_idle[w] = !u_lane.gen_way[w].u_compare.a_valid;
    assign c_idle[w] = !u_lane.gen_way[w].u_compare.c_valid;
    assign compare_idle[w] = !u_lane.gen_way[w].u_compare.w_valid && a_idle[w] && c_idle[w];
    assign window_idle[w] = !(u_lane.u_history_window.gen_way[w].write_even || u_lane.u_history_window.gen_way[w].read_even)
                         && !(u_lane.u_history_window.gen_way[w].write_odd || u_lane.u_history_window.gen_way[w].read_odd);
    assign caught_up[w] = (u_lane.u_history_window.written_words[w] == u_lane.window_position[15:3]);
  end

  logic input_idle;
  logic pipeline_idle;

  assign input_idle = !u_lane.u_lane_input.ready && !u_lane.u_lane_input.item_valid
                   && !u_lane.u_lane_input.segment_open && !u_lane.u_lane_input.last_pending
                   && (u_lane.u_lane_input.timer_byte == '0) && (u_lane.u_lane_input.timer_end == '0)
                   && (u_lane.u_lane_input.eligible_count == '0) && !u_lane.u_lane_input.end_waiting;
  assign pipeline_idle = !u_lane.b_valid && !u_lane.d_valid && !u_lane.w_valid && !u_lane.a_valid
                      && !u_lane.c_valid && !u_lane.s_valid && !u_lane.written_load
                      && (u_lane.u_match_select.step == '0) && (&compare_idle) && (&caught_up);

  always_comb begin
    if (age == 2'd0) begin
      assume (!core_rst_n);
    end
    if (age >= 2'd1 && clearing) begin
      assert (input_idle);
      assert (pipeline_idle);
      assert (&window_idle);
      assert ((u_lane.control_enable == '0) && !u_lane.control_write);
    end
    if (age >= 2'd2 && clearing_1) begin
      assert (&a_idle);
      assert (u_lane.u_lane_control.state != CHECKPOINT_CAPTURE);
    end
    if (age >= 2'd3 && clearing_2) begin
      assert (&c_idle);
    end
  end

endmodule
