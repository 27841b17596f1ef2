// History window: one copy per way, even and odd 64-bit words in separate macros
//
// A copy is written only in whole words from the byte ring, and only in a cycle
// in which it has no read: the slot of the position that loses its way, a
// bubble, or a slot whose candidate is out of range. Each copy counts the words
// it holds and catches up to the words that every position up to stage W is done
// with. A copy that a continuation kept busy takes the first slot after it,
// whatever that slot holds, and may then write two words at once, one per macro.

module history_window
  import match_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [WAYS-1:0]        read_valid,
  input  logic [WAYS-1:0]        read_continue,
  input  logic [WAYS-1:0][12:0]  read_word,
  output logic [WAYS-1:0][63:0]  even_read_data,
  output logic [WAYS-1:0][63:0]  odd_read_data,

  input  logic                   written_load,
  input  logic [12:0]            written_target,
  output logic [WAYS-1:0][12:0]  written_words,
  output logic                   written_complete,

  output logic [1:0]             even_pair,
  output logic [1:0]             odd_pair,
  input  logic [63:0]            even_word_data,
  input  logic [63:0]            odd_word_data,

  input  logic                   control_active,
  input  logic [WAYS-1:0]        control_enable,
  input  logic                   control_write,
  input  logic [7:0]             control_row,
  input  logic [63:0]            control_even_data,
  input  logic [63:0]            control_odd_data
);

  logic [12:0] target;
  logic [7:0]  even_row_write;
  logic [7:0]  odd_row_write;
  logic [WAYS-1:0] continue_last;
  logic [WAYS-1:0] complete;

  assign target = written_target;

  // Words behind the target, at most two and of opposite parity
  assign even_row_write = target[8:1] - 8'(!target[0]);
  assign odd_row_write = target[8:1] - 8'd1;
  assign even_pair = even_row_write[1:0];
  assign odd_pair = odd_row_write[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continue_last <= '0;
    end else begin
      continue_last <= read_continue;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    logic [12:0] lag;
    logic        free;
    logic        write_low;
    logic        write_both;
    logic        write_even;
    logic        write_odd;
    logic        read_even;
    logic        read_odd;
    logic [7:0]  even_row;
    logic [7:0]  odd_row;
    logic        even_enable;
    logic        odd_enable;
    logic        even_write;
    logic        odd_write;
    logic [63:0] even_data;
    logic [63:0] odd_data;

    // Write scheduling
    assign lag = target - written_words[w];
    assign free = !written_load && (!read_valid[w] || (continue_last[w] && !read_continue[w]));
    assign write_low = free && (lag != 13'd0);
    assign write_both = free && (lag == 13'd2);
    assign write_even = write_low && (!written_words[w][0] || write_both);
    assign write_odd = write_low && (written_words[w][0] || write_both);
    assign complete[w] = (lag == 13'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written_words[w] <= '0;
      end else if (written_load) begin
        written_words[w] <= target;
      end else if (write_low) begin
        written_words[w] <= target;
      end
    end

    // Reads of words a and a+1
    assign read_even = read_valid[w] && !write_even;
    assign read_odd = read_valid[w] && !write_odd;

    // Macro ports
    always_comb begin
      if (control_active) begin
        even_enable = control_enable[w];
        odd_enable = control_enable[w];
        even_write = control_write;
        odd_write = control_write;
        even_row = control_row;
        odd_row = control_row;
        even_data = control_even_data;
        odd_data = control_odd_data;
      end else begin
        even_enable = write_even || read_even;
        odd_enable = write_odd || read_odd;
        even_write = write_even;
        odd_write = write_odd;
        even_row = write_even ? even_row_write : (read_word[w][8:1] + 8'(read_word[w][0]));
        odd_row = write_odd ? odd_row_write : read_word[w][8:1];
        even_data = even_word_data;
        odd_data = odd_word_data;
      end
    end

    sram_256x64 u_even (
      .clk(clk),
      .enable(even_enable),
      .write_enable(even_write),
      .address(even_row),
      .write_data(even_data),
      .read_data(even_read_data[w])
    );

    sram_256x64 u_odd (
      .clk(clk),
      .enable(odd_enable),
      .write_enable(odd_write),
      .address(odd_row),
      .write_data(odd_data),
      .read_data(odd_read_data[w])
    );
  end

  assign written_complete = &complete;

endmodule
