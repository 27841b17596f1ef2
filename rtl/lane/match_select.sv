// Match select: best way, greedy decision, continuation and token stages
//
// Stage S takes the way with the most leading equal bytes, then the smallest
// distance, then the lowest way, and decides in position order: a position that
// an earlier match covers gives no token, a length of three or more gives a
// match and anything shorter a literal. When the best way found eight bytes the
// lane continues with that way alone, reading in the slots of the next three
// cycles and comparing eight more bytes in each, and the final length patches
// the token four stages later. Tokens leave stage T fourteen stages after entry.
module match_select
  import match_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   segment_begin,
  input  logic [5:0]             max_length,
  input  logic [5:0]             tag,
  input  logic                   end_internal,
  input  logic [11:0]            drop_count,

  input  logic                   s_valid,
  input  logic                   s_end,
  input  logic [15:0]            s_position,
  input  logic [7:0]             s_literal,
  input  logic [WAYS-1:0][3:0]   equal_count,
  input  logic [WAYS-1:0][12:0]  distance,
  input  logic [WAYS-1:0][15:0]  start,

  output logic [WAYS-1:0]        continue_valid,
  output logic [12:0]            continue_word,
  output logic [2:0]             continue_shift,
  output logic                   compare_next_continue,
  output logic [15:0]            compare_next_position,

  output logic                   token_write,
  output logic [31:0]            token_data,
  output logic                   token_leave,
  output logic                   active
);

  localparam int TOKEN_STAGES = 7;

  // Best way, by comparing every pair at once
  logic [WAYS-1:0][16:0] rank_key;
  logic [WAYS-1:0]       best;
  logic [$clog2(WAYS)-1:0] best_way;
  logic [3:0]  best_count;
  logic [12:0] best_distance;
  logic [15:0] candidate_start;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      rank_key[w] = {equal_count[w], ~distance[w]};
    end
    for (int w = 0; w < WAYS; w++) begin
      best[w] = 1'b1;
      for (int v = 0; v < WAYS; v++) begin
        if ((v < w) && (rank_key[v] >= rank_key[w])) begin
          best[w] = 1'b0;
        end
        if ((v > w) && (rank_key[v] > rank_key[w])) begin
          best[w] = 1'b0;
        end
      end
    end
    best_way = '0;
    best_count = '0;
    best_distance = '0;
    candidate_start = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (best[w]) begin
        best_way = w[$clog2(WAYS)-1:0];
        best_count = equal_count[w];
        best_distance = distance[w];
        candidate_start = start[w];
      end
    end
  end

  // Greedy decision
  logic [5:0]  covered_count;
  logic        covered;
  logic [5:0]  length;
  logic        is_match;
  logic        start_continue;
  logic [1:0]  token_kind;
  logic [23:0] token_payload;

  assign covered = (covered_count != 6'd0);
  assign length = ({2'd0, best_count} < max_length) ? {2'd0, best_count} : max_length;
  assign is_match = (length >= 6'd3);
  assign start_continue = s_valid && !s_end && !covered && (best_count == 4'd8) && (max_length > 6'd8);

  always_comb begin
    token_kind = TOKEN_NONE;
    token_payload = '0;
    if (s_valid) begin
      if (s_end) begin
        token_kind = TOKEN_END;
        token_payload = {end_internal, 11'd0, drop_count};
      end else if (!covered) begin
        if (is_match) begin
          token_kind = TOKEN_MATCH;
          token_payload = {6'd0, length, 12'(best_distance - 13'd1)};
        end else begin
          token_kind = TOKEN_LITERAL;
          token_payload = {16'd0, s_literal};
        end
      end
    end
  end

  // Continuation
  logic [2:0]  step;
  logic [$clog2(WAYS)-1:0] continue_way;
  logic [15:0] continue_position;
  logic [12:0] continue_base;
  logic [4:0]  extension;
  logic        extending;
  logic [3:0]  step_count;
  logic [4:0]  final_extension;
  logic [5:0]  final_length;
  logic [5:0]  patch_delta;
  logic        patch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start_continue) begin
      step <= 3'd1;
    end else if (step == 3'd6) begin
      step <= 3'd0;
    end else if (step != 3'd0) begin
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_continue) begin
      continue_way <= best_way;
      continue_position <= s_position;
      continue_base <= candidate_start[15:3];
      continue_shift <= candidate_start[2:0];
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : gen_continue
    assign continue_valid[w] = (step >= 3'd1) && (step <= 3'd3) && (continue_way == w);
  end

  assign continue_word = continue_base + {10'd0, step};
  assign compare_next_continue = (step >= 3'd2) && (step <= 3'd4);
  assign compare_next_position = continue_position + {10'd0, step - 3'd1, 3'd0};

  assign step_count = equal_count[continue_way];

  always_ff @(posedge clk) begin
    if ((step == 3'd4) || (step == 3'd5)) begin
      if (step == 3'd4) begin
        extension <= {1'b0, step_count};
        extending <= (step_count == 4'd8);
      end else if (extending) begin
        extension <= extension + {1'b0, step_count};
        extending <= (step_count == 4'd8);
      end
    end
  end

  assign final_extension = extension + ((extending && (step == 3'd6)) ? {1'b0, step_count} : 5'd0);
  assign final_length = ((6'd8 + {1'b0, final_extension}) < max_length) ? (6'd8 + {1'b0, final_extension}) : max_length;
  assign patch = (step == 3'd6);
  assign patch_delta = patch ? (final_length - 6'd8) : 6'd0;

  // Covered positions
  always_ff @(posedge clk) begin
    if (!rst_n || segment_begin) begin
      covered_count <= '0;
    end else if (s_valid && !s_end) begin
      covered_count <= (covered ? (covered_count - 6'd1) : (is_match ? (length - 6'd1) : 6'd0)) + patch_delta;
    end else begin
      covered_count <= covered_count + patch_delta;
    end
  end

  // Token stages 7 to T
  logic [TOKEN_STAGES-1:0] stage_valid;
  logic [TOKEN_STAGES-1:0][1:0] stage_kind;
  logic [TOKEN_STAGES-1:0][23:0] stage_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[TOKEN_STAGES-2:0], s_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_kind[0] <= token_kind;
    stage_payload[0] <= token_payload;
    for (int k = 1; k < TOKEN_STAGES; k++) begin
      stage_kind[k] <= stage_kind[k - 1];
      stage_payload[k] <= stage_payload[k - 1];
    end
    if (patch) begin
      stage_payload[6][17:12] <= final_length;
    end
  end

  assign token_write = stage_valid[TOKEN_STAGES-1] && (stage_kind[TOKEN_STAGES-1] != TOKEN_NONE);
  assign token_data = {stage_kind[TOKEN_STAGES-1], tag, stage_payload[TOKEN_STAGES-1]};
  assign token_leave = stage_valid[TOKEN_STAGES-1];
  assign active = (stage_valid != '0) || (step != 3'd0);

endmodule
