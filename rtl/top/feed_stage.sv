// Feed bus register at the store column, with the lane status the parser needs
module feed_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_kind,
  input  logic [27:0] in_data,

  output logic        feed_valid,
  input  logic        feed_ready,
  output logic [1:0]  feed_kind,
  output logic [27:0] feed_data,

  output logic        lane_idle,
  output logic        lane_blocked,
  output logic        start_taken
);

  localparam logic [1:0] FEED_START = 2'd3;

  pipe_stage #(
    .WIDTH(30)
  ) u_reg (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_kind, in_data}),
    .out_valid(feed_valid),
    .out_ready(feed_ready),
    .out_data({feed_kind, feed_data})
  );

  // Lane status, registered here before the run back to the parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle <= 1'b0;
      lane_blocked <= 1'b0;
      start_taken <= 1'b0;
    end else begin
      lane_idle <= !feed_valid && feed_ready;
      lane_blocked <= !feed_ready;
      start_taken <= feed_valid && feed_ready && (feed_kind == FEED_START);
    end
  end

endmodule
