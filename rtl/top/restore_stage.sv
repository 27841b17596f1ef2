// Restore bus register for one side of the store column, serving two lanes
module restore_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_lane,
  input  logic [255:0] in_data,

  output logic [1:0]   restore_valid,
  input  logic [1:0]   restore_ready,
  output logic [255:0] restore_data
);

  logic       word_valid;
  logic       word_lane;
  logic       load;
  logic       gated_clk;

  assign in_ready = !word_valid;
  assign load = in_valid && !word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
    end else if (restore_ready[word_lane] && word_valid) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word_lane <= in_lane;
    end
  end

  // Word register, clocked only when a word is loaded
  clock_gate u_word_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    restore_data <= in_data;
  end

  assign restore_valid[0] = word_valid && !word_lane;
  assign restore_valid[1] = word_valid && word_lane;

endmodule
