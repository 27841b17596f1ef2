// Candidate compare for one way: distance, window read, align and compare
//
// Stage D turns the way's stamp into a distance and checks it against the
// history and MAX_DISTANCE. Stage W reads the two window words that hold the
// candidate's first eight bytes, or the words that a continuation asks for, and
// notes which of them the copy has not been written with yet. Stage A takes
// those words from the byte ring instead and aligns the candidate, and stage C
// counts the leading bytes equal to the current bytes that are present.
module candidate_compare (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              d_valid,
  input  logic [15:0]       d_position,
  input  logic [15:0]       d_stamp,
  input  logic [12:0]       d_limit,
  input  logic              d_lost,

  input  logic              continue_valid,
  input  logic [12:0]       continue_word,
  input  logic [2:0]        continue_shift,
  input  logic [12:0]       written_words,
  output logic              read_valid,
  output logic              read_continue,
  output logic [12:0]       read_word,

  input  logic [63:0]       even_data,
  input  logic [63:0]       odd_data,
  input  logic [1:0]        align_next_base,
  input  logic [2:0][63:0]  align_words,

  input  logic [7:0][7:0]   compare_bytes,
  input  logic [3:0]        compare_available,

  output logic [3:0]        equal_count,
  output logic [12:0]       distance,
  output logic [15:0]       start
);

  logic [15:0] d_distance;
  logic        d_usable;

  logic        w_valid;
  logic [12:0] w_word;
  logic [2:0]  w_shift;
  logic [12:0] w_distance;
  logic [2:0]  job_shift;

  logic        a_valid;
  logic        a_low_odd;
  logic [2:0]  a_shift;
  logic        a_low_window;
  logic        a_high_window;
  logic [12:0] a_distance;
  logic [15:0] a_start;
  logic [1:0]  a_ring_index;
  logic [63:0] ring_low;
  logic [63:0] ring_high;
  logic [63:0] low_data;
  logic [63:0] high_data;
  logic [15:0][7:0] pair;

  logic        c_valid;
  logic [7:0][7:0] c_bytes;
  logic [12:0] c_distance;
  logic [15:0] c_start;
  logic [7:0]  equal;
  logic [3:0]  lead_count;

  // Stage D
  assign d_distance = d_position - d_stamp;
  assign d_usable = d_valid && !d_lost && (d_distance != 16'd0) && (d_distance <= {3'd0, d_limit});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= d_usable;
    end
  end

  always_ff @(posedge clk) begin
    w_word <= d_stamp[15:3];
    w_shift <= d_stamp[2:0];
    w_distance <= d_distance[12:0];
  end

  // Stage W
  assign read_valid = w_valid || continue_valid;
  assign read_continue = continue_valid;
  assign read_word = continue_valid ? continue_word : w_word;
  assign job_shift = continue_valid ? continue_shift : w_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_low_odd <= read_word[0];
    a_shift <= job_shift;
    a_low_window <= (13'(read_word - written_words) > 13'd4095);
    a_high_window <= (13'(read_word + 13'd1 - written_words) > 13'd4095);
    a_distance <= w_distance;
    a_start <= {read_word, job_shift};
    a_ring_index <= read_word[1:0] - align_next_base;
  end

  // Stage A
  // Ring words 0 to 2 are all there is, and the high word of index 3 wraps to
  // word 0. The ring only serves a low word at index 3 or a high word at index 2
  // for a position that a continuing match covers, so those two just read a word
  // in range and their result is never used.
  always_comb begin
    case (a_ring_index)
      2'd0: begin
        ring_low = align_words[0];
        ring_high = align_words[1];
      end
      2'd1: begin
        ring_low = align_words[1];
        ring_high = align_words[2];
      end
      default: begin
        ring_low = align_words[2];
        ring_high = align_words[0];
      end
    endcase
  end

  assign low_data = a_low_window ? (a_low_odd ? odd_data : even_data) : ring_low;
  assign high_data = a_high_window ? (a_low_odd ? even_data : odd_data) : ring_high;
  assign pair = {high_data, low_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      c_bytes[j] <= pair[{1'b0, a_shift} + 4'(j)];
    end
    c_distance <= a_distance;
    c_start <= a_start;
  end

  // Stage C
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      equal[j] = (c_bytes[j] == compare_bytes[j]) && (4'(j) < compare_available);
    end
    lead_count = 4'd8;
    for (int j = 7; j >= 0; j--) begin
      if (!equal[j]) begin
        lead_count = 4'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      equal_count <= '0;
    end else begin
      equal_count <= c_valid ? lead_count : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    distance <= c_distance;
    start <= c_start;
  end

endmodule
