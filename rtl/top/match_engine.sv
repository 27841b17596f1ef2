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
  input  logic [103:0] scan_in,
  output logic [103:0] scan_out
);

  logic                 core_rst_sync_n;
  logic                 fabric_rst_sync_n;

  // Parser to column
  logic [3:0]           parser_feed_valid;
  logic [3:0]           parser_feed_ready;
  logic [3:0][1:0]      parser_feed_kind;
  logic [3:0][27:0]     parser_feed_data;
  logic [3:0]           lane_idle;
  logic [3:0]           lane_blocked;
  logic [3:0]           lane_start_taken;
  logic [3:0]           segment_end;
  logic                 parser_in_ready;

  // Parser and store
  logic                 switch_valid;
  logic                 switch_ready;
  logic [1:0]           switch_lane;
  logic [5:0]           switch_new_tag;
  logic                 switch_new_fresh;
  logic                 switch_old_valid;
  logic [5:0]           switch_old_tag;
  logic                 switch_old_discard;
  logic                 switch_reply_valid;
  logic                 switch_reply_restore;
  logic [3:0]           moving_valid;
  logic [3:0][5:0]      moving_tag;
  logic                 mark_valid;
  logic [5:0]           mark_tag;

  // Lane buses
  logic [3:0]           feed_valid;
  logic [3:0]           feed_ready;
  logic [3:0][1:0]      feed_kind;
  logic [3:0][27:0]     feed_data;
  logic [3:0]           token_valid;
  logic [3:0]           token_ready;
  logic [3:0][31:0]     token_data;
  logic [3:0]           column_token_valid;
  logic [3:0]           column_token_ready;
  logic [3:0][31:0]     column_token_data;
  logic [3:0]           restore_valid;
  logic [3:0]           restore_ready;
  logic [1:0][255:0]    restore_data;
  logic [3:0]           checkpoint_valid;
  logic [3:0]           checkpoint_ready;
  logic [3:0][127:0]    checkpoint_data;

  // Store restore output
  logic                 store_restore_valid;
  logic                 store_restore_ready;
  logic [1:0]           store_restore_lane;
  logic [255:0]         store_restore_data;
  logic                 west_restore_ready;
  logic                 east_restore_ready;

  // Store and link
  logic                 push_valid;
  logic                 push_ready;
  logic [127:0]         push_data;
  logic                 push_header;
  logic                 pop_valid;
  logic                 pop_ready;
  logic [127:0]         pop_data;
  logic                 link_up;
  logic                 link_spill_valid;
  logic                 link_fill_ready;

  // Merge
  logic                 merge_out_valid;
  logic [3:0]           end_token_left;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_n_in(fabric_rst_n),
    .rst_n_out(fabric_rst_sync_n)
  );

  // Port handshakes, closed at once by an asserting reset
  // The parser gates in_ready with the same reset ahead of its in_tag select, where the
  // gate costs no time on the path from in_tag.
  assign in_ready = parser_in_ready;
  assign out_valid = merge_out_valid && core_rst_sync_n;
  assign spill_valid = link_spill_valid && fabric_rst_sync_n;
  assign fill_ready = link_fill_ready && fabric_rst_sync_n;

  // Ingress parser
  ingress_parser u_parser (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(in_valid),
    .in_ready(parser_in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_bytes(in_bytes),
    .in_last(in_last),
    .in_config(in_config),
    .feed_valid(parser_feed_valid),
    .feed_ready(parser_feed_ready),
    .feed_kind(parser_feed_kind),
    .feed_data(parser_feed_data),
    .lane_idle(lane_idle),
    .lane_blocked(lane_blocked),
    .lane_start_taken(lane_start_taken),
    .segment_end(segment_end),
    .switch_valid(switch_valid),
    .switch_ready(switch_ready),
    .switch_lane(switch_lane),
    .switch_new_tag(switch_new_tag),
    .switch_new_fresh(switch_new_fresh),
    .switch_old_valid(switch_old_valid),
    .switch_old_tag(switch_old_tag),
    .switch_old_discard(switch_old_discard),
    .switch_reply_valid(switch_reply_valid),
    .switch_reply_restore(switch_reply_restore),
    .mark_valid(mark_valid),
    .mark_tag(mark_tag),
    .moving_valid(moving_valid),
    .moving_tag(moving_tag)
  );

  // Column registers of the feed buses
  feed_stage u_feed_reg0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(parser_feed_valid[0]),
    .in_ready(parser_feed_ready[0]),
    .in_kind(parser_feed_kind[0]),
    .in_data(parser_feed_data[0]),
    .feed_valid(feed_valid[0]),
    .feed_ready(feed_ready[0]),
    .feed_kind(feed_kind[0]),
    .feed_data(feed_data[0]),
    .lane_idle(lane_idle[0]),
    .lane_blocked(lane_blocked[0]),
    .start_taken(lane_start_taken[0])
  );

  feed_stage u_feed_reg1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(parser_feed_valid[1]),
    .in_ready(parser_feed_ready[1]),
    .in_kind(parser_feed_kind[1]),
    .in_data(parser_feed_data[1]),
    .feed_valid(feed_valid[1]),
    .feed_ready(feed_ready[1]),
    .feed_kind(feed_kind[1]),
    .feed_data(feed_data[1]),
    .lane_idle(lane_idle[1]),
    .lane_blocked(lane_blocked[1]),
    .start_taken(lane_start_taken[1])
  );

  feed_stage u_feed_reg2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(parser_feed_valid[2]),
    .in_ready(parser_feed_ready[2]),
    .in_kind(parser_feed_kind[2]),
    .in_data(parser_feed_data[2]),
    .feed_valid(feed_valid[2]),
    .feed_ready(feed_ready[2]),
    .feed_kind(feed_kind[2]),
    .feed_data(feed_data[2]),
    .lane_idle(lane_idle[2]),
    .lane_blocked(lane_blocked[2]),
    .start_taken(lane_start_taken[2])
  );

  feed_stage u_feed_reg3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(parser_feed_valid[3]),
    .in_ready(parser_feed_ready[3]),
    .in_kind(parser_feed_kind[3]),
    .in_data(parser_feed_data[3]),
    .feed_valid(feed_valid[3]),
    .feed_ready(feed_ready[3]),
    .feed_kind(feed_kind[3]),
    .feed_data(feed_data[3]),
    .lane_idle(lane_idle[3]),
    .lane_blocked(lane_blocked[3]),
    .start_taken(lane_start_taken[3])
  );

  // Lanes
  match_lane u_lane0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .feed_valid(feed_valid[0]),
    .feed_ready(feed_ready[0]),
    .feed_kind(feed_kind[0]),
    .feed_data(feed_data[0]),
    .token_valid(token_valid[0]),
    .token_ready(token_ready[0]),
    .token_data(token_data[0]),
    .restore_valid(restore_valid[0]),
    .restore_ready(restore_ready[0]),
    .restore_data(restore_data[0]),
    .checkpoint_valid(checkpoint_valid[0]),
    .checkpoint_ready(checkpoint_ready[0]),
    .checkpoint_data(checkpoint_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:0]),
    .scan_out(scan_out[19:0])
  );

  match_lane u_lane1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .feed_valid(feed_valid[1]),
    .feed_ready(feed_ready[1]),
    .feed_kind(feed_kind[1]),
    .feed_data(feed_data[1]),
    .token_valid(token_valid[1]),
    .token_ready(token_ready[1]),
    .token_data(token_data[1]),
    .restore_valid(restore_valid[1]),
    .restore_ready(restore_ready[1]),
    .restore_data(restore_data[0]),
    .checkpoint_valid(checkpoint_valid[1]),
    .checkpoint_ready(checkpoint_ready[1]),
    .checkpoint_data(checkpoint_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[39:20]),
    .scan_out(scan_out[39:20])
  );

  match_lane u_lane2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .feed_valid(feed_valid[2]),
    .feed_ready(feed_ready[2]),
    .feed_kind(feed_kind[2]),
    .feed_data(feed_data[2]),
    .token_valid(token_valid[2]),
    .token_ready(token_ready[2]),
    .token_data(token_data[2]),
    .restore_valid(restore_valid[2]),
    .restore_ready(restore_ready[2]),
    .restore_data(restore_data[1]),
    .checkpoint_valid(checkpoint_valid[2]),
    .checkpoint_ready(checkpoint_ready[2]),
    .checkpoint_data(checkpoint_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[59:40]),
    .scan_out(scan_out[59:40])
  );

  match_lane u_lane3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .feed_valid(feed_valid[3]),
    .feed_ready(feed_ready[3]),
    .feed_kind(feed_kind[3]),
    .feed_data(feed_data[3]),
    .token_valid(token_valid[3]),
    .token_ready(token_ready[3]),
    .token_data(token_data[3]),
    .restore_valid(restore_valid[3]),
    .restore_ready(restore_ready[3]),
    .restore_data(restore_data[1]),
    .checkpoint_valid(checkpoint_valid[3]),
    .checkpoint_ready(checkpoint_ready[3]),
    .checkpoint_data(checkpoint_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[79:60]),
    .scan_out(scan_out[79:60])
  );

  // Column registers of the token buses
  pipe_stage #(
    .WIDTH(32)
  ) u_token_reg0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(token_valid[0]),
    .in_ready(token_ready[0]),
    .in_data(token_data[0]),
    .out_valid(column_token_valid[0]),
    .out_ready(column_token_ready[0]),
    .out_data(column_token_data[0])
  );

  pipe_stage #(
    .WIDTH(32)
  ) u_token_reg1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(token_valid[1]),
    .in_ready(token_ready[1]),
    .in_data(token_data[1]),
    .out_valid(column_token_valid[1]),
    .out_ready(column_token_ready[1]),
    .out_data(column_token_data[1])
  );

  pipe_stage #(
    .WIDTH(32)
  ) u_token_reg2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(token_valid[2]),
    .in_ready(token_ready[2]),
    .in_data(token_data[2]),
    .out_valid(column_token_valid[2]),
    .out_ready(column_token_ready[2]),
    .out_data(column_token_data[2])
  );

  pipe_stage #(
    .WIDTH(32)
  ) u_token_reg3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(token_valid[3]),
    .in_ready(token_ready[3]),
    .in_data(token_data[3]),
    .out_valid(column_token_valid[3]),
    .out_ready(column_token_ready[3]),
    .out_data(column_token_data[3])
  );

  // Token merge
  token_merge u_merge (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .token_valid(column_token_valid),
    .token_ready(column_token_ready),
    .token_data(column_token_data),
    .out_valid(merge_out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .end_token_left(end_token_left)
  );

  // Context store
  context_store u_store (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .switch_valid(switch_valid),
    .switch_ready(switch_ready),
    .switch_lane(switch_lane),
    .switch_new_tag(switch_new_tag),
    .switch_new_fresh(switch_new_fresh),
    .switch_old_valid(switch_old_valid),
    .switch_old_tag(switch_old_tag),
    .switch_old_discard(switch_old_discard),
    .switch_reply_valid(switch_reply_valid),
    .switch_reply_restore(switch_reply_restore),
    .mark_valid(mark_valid),
    .mark_tag(mark_tag),
    .moving_valid(moving_valid),
    .moving_tag(moving_tag),
    .segment_end(segment_end),
    .end_token_left(end_token_left),
    .restore_valid(store_restore_valid),
    .restore_ready(store_restore_ready),
    .restore_lane(store_restore_lane),
    .restore_data(store_restore_data),
    .checkpoint_valid(checkpoint_valid),
    .checkpoint_ready(checkpoint_ready),
    .checkpoint_data(checkpoint_data),
    .push_valid(push_valid),
    .push_ready(push_ready),
    .push_data(push_data),
    .push_header(push_header),
    .pop_valid(pop_valid),
    .pop_ready(pop_ready),
    .pop_data(pop_data),
    .link_up(link_up)
  );

  // Restore bus, again at each side of the column
  assign store_restore_ready = store_restore_lane[1] ? east_restore_ready : west_restore_ready;

  restore_stage u_restore_reg_west (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_valid(store_restore_valid && !store_restore_lane[1]),
    .in_ready(west_restore_ready),
    .in_lane(store_restore_lane[0]),
    .in_data(store_restore_data),
    .restore_valid(restore_valid[1:0]),
    .restore_ready(restore_ready[1:0]),
    .restore_data(restore_data[0])
  );

  restore_stage u_restore_reg_east (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_valid(store_restore_valid && store_restore_lane[1]),
    .in_ready(east_restore_ready),
    .in_lane(store_restore_lane[0]),
    .in_data(store_restore_data),
    .restore_valid(restore_valid[3:2]),
    .restore_ready(restore_ready[3:2]),
    .restore_data(restore_data[1])
  );

  // Spill and fill link
  spill_fill u_spill_fill (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_sync_n),
    .push_valid(push_valid),
    .push_ready(push_ready),
    .push_data(push_data),
    .push_header(push_header),
    .pop_valid(pop_valid),
    .pop_ready(pop_ready),
    .pop_data(pop_data),
    .link_up(link_up),
    .spill_valid(link_spill_valid),
    .spill_ready(spill_ready),
    .spill_data(spill_data),
    .spill_header(spill_header),
    .fill_valid(fill_valid),
    .fill_ready(link_fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last)
  );

  // The top's own chains are stitched after synthesis, so their inputs have no
  // load here yet
  localparam int TOP_CHAIN_FIRST = LANES * LANE_SCAN_CHAINS;

  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_FIRST] = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in[SCAN_CHAINS-1:TOP_CHAIN_FIRST];

endmodule
