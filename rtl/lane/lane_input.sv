// Lane input: feed register, byte ring, entry timer and position entry
//
// Feed items are registered at the pin and handled in the next cycle. Every byte
// is then written into a 64-byte ring at its position modulo 64, and serves there
// as lookahead and as the window's write buffer. Each item starts a 24-cycle
// timer, after which its position may enter stage H if the token credit allows,
// so positions held back by the credit wait here in order. The ring is read by
// word for the hash, align, compare and window writes.

module lane_input
  import match_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              feed_valid,
  output logic              feed_ready,
  input  logic [1:0]        feed_kind,
  input  logic [27:0]       feed_data,
  output logic [27:0]       item_data,

  input  logic              idle_next,
  input  logic              drained_next,
  output logic              start_taken,

  input  logic              segment_begin,
  input  logic [15:0]       begin_position,
  input  logic [12:0]       begin_history,
  output logic              segment_open,
  output logic              items_pending,
  output logic              end_internal,
  output logic [15:0]       next_position,
  output logic [12:0]       next_history,

  input  logic              entry_allowed,
  output logic              enter_valid,
  output logic              enter_end,
  output logic              enter_insert,
  output logic [7:0]        enter_byte0,
  output logic [7:0]        enter_byte1,
  output logic [7:0]        enter_byte2,

  input  logic [2:0]        align_word,
  output logic [2:0][63:0]  align_words,

  input  logic [15:0]       compare_base,
  output logic [7:0][7:0]   compare_bytes,
  output logic [3:0]        compare_available,

  input  logic [1:0]        even_pair,
  input  logic [1:0]        odd_pair,
  output logic [63:0]       even_word_data,
  output logic [63:0]       odd_word_data,

  input  logic              load_valid,
  input  logic [2:0]        load_word,
  input  logic [63:0]       load_data
);

  localparam int LOOKAHEAD_LIMIT = 38;
  localparam int TIMER_STAGES = 24;

  logic [15:0] arrived_position;
  logic [5:0]  lookahead_count;
  logic        take;
  logic        item_valid;
  logic [1:0]  item_kind;
  logic [7:0]  item_byte;
  logic        ready;
  logic        open_next;
  logic [5:0]  lookahead_next;
  logic        take_byte;
  logic        take_end;
  logic        last_pending;
  logic [TIMER_STAGES-1:0] timer_byte;
  logic [TIMER_STAGES-1:0] timer_end;
  logic [5:0]  eligible_count;
  logic [5:0]  eligible_next;
  logic        overdue;
  logic        overdue_next;
  logic        report_overdue;
  logic        end_waiting;
  logic        byte_due;
  logic        end_due;
  logic [7:0][7:0][7:0] ring;

  // Handshake
  assign feed_ready = ready;
  assign take = feed_valid && feed_ready;

  // Items are registered at the pin and handled from the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      item_kind <= feed_kind;
      item_data <= feed_data;
    end
  end

  assign item_byte = item_data[7:0];
  assign take_byte = item_valid && segment_open && ((item_kind == FEED_BYTE) || (item_kind == FEED_LAST));
  assign take_end = item_valid && segment_open && (item_kind == FEED_FLUSH);
  assign start_taken = item_valid && !segment_open && (item_kind == FEED_START);

  // Segment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      last_pending <= 1'b0;
      end_internal <= 1'b0;
      arrived_position <= '0;
    end else begin
      last_pending <= item_valid && segment_open && (item_kind == FEED_LAST);
      if (segment_begin) begin
        segment_open <= 1'b1;
        arrived_position <= begin_position;
      end else if (item_valid && segment_open) begin
        if (item_kind != FEED_BYTE) begin
          segment_open <= 1'b0;
        end
        if (item_kind == FEED_FLUSH) begin
          end_internal <= item_byte[0];
        end else if (item_kind == FEED_LAST) begin
          end_internal <= 1'b0;
        end
        if (take_byte) begin
          arrived_position <= arrived_position + 16'd1;
        end
      end
    end
  end

  // feed_ready is registered at the pin, so it is formed from the next state. An
  // item taken now is still in the input register then, so a byte counts towards
  // the lookahead and any other kind closes the port for a cycle.
  assign open_next = segment_begin || (segment_open && !(item_valid && (item_kind != FEED_BYTE)));
  assign lookahead_next = segment_begin ? 6'd0 : (lookahead_count + 6'(take_byte) - 6'(enter_valid && !enter_end));

  // feed_ready also reports overdue positions to the parser, which then stops taking
  // the stream's beats. It is low in the first overdue cycle, and in every overdue
  // cycle after one in which no item was offered. Bytes that keep coming are still
  // taken, so the lookahead fills as before, and ready with an empty feed bus means
  // that nothing is overdue.
  assign overdue = (eligible_count != 6'd0);
  assign overdue_next = (eligible_next != 6'd0);
  assign report_overdue = overdue_next && (!overdue || !feed_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (take && (feed_kind != FEED_BYTE)) begin
      ready <= 1'b0;
    end else if (open_next) begin
      ready <= ((lookahead_next + 6'(take)) < 6'(LOOKAHEAD_LIMIT)) && !report_overdue;
    end else begin
      ready <= idle_next && drained_next;
    end
  end

  // Entry timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_byte <= '0;
      timer_end <= '0;
    end else begin
      timer_byte <= {timer_byte[TIMER_STAGES-2:0], take_byte};
      timer_end <= {timer_end[TIMER_STAGES-2:0], take_end || last_pending};
    end
  end

  assign byte_due = timer_byte[TIMER_STAGES-1];
  assign end_due = timer_end[TIMER_STAGES-1];

  // Position entry
  assign enter_valid = entry_allowed && ((eligible_count != 6'd0) || byte_due || end_waiting || end_due);
  assign enter_end = (eligible_count == 6'd0) && !byte_due;
  assign eligible_next = segment_begin ? 6'd0 : (eligible_count + 6'(byte_due) - 6'(enter_valid && !enter_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_count <= '0;
      end_waiting <= 1'b0;
      lookahead_count <= '0;
      next_position <= '0;
      next_history <= '0;
    end else if (segment_begin) begin
      eligible_count <= '0;
      end_waiting <= 1'b0;
      lookahead_count <= '0;
      next_position <= begin_position;
      next_history <= begin_history;
    end else begin
      eligible_count <= eligible_next;
      end_waiting <= (end_waiting || end_due) && !(enter_valid && enter_end);
      lookahead_count <= lookahead_next;
      if (enter_valid && !enter_end) begin
        next_position <= next_position + 16'd1;
        if (!next_history[12]) begin
          next_history <= next_history + 13'd1;
        end
      end
    end
  end

  assign items_pending = item_valid || (timer_byte != '0) || (timer_end != '0) || last_pending || (eligible_count != 6'd0) || end_waiting;

  // Byte ring
  for (genvar w = 0; w < 8; w++) begin : gen_ring_word
    for (genvar b = 0; b < 8; b++) begin : gen_ring_byte
      logic write_byte;
      logic ring_clk;
      logic [7:0] value;

      assign write_byte = (take_byte && (arrived_position[5:0] == 6'(8 * w + b))) || (load_valid && (load_word == 3'(w)));

      clock_gate u_gate (
        .clk(clk),
        .enable(write_byte),
        .scan_en(scan_en),
        .gated_clk(ring_clk)
      );

      always_ff @(posedge ring_clk) begin
        value <= load_valid ? load_data[8*b +: 8] : item_byte;
      end

      assign ring[w][b] = value;
    end
  end

  // Hash bytes at entry
  logic [2:0]       head_word;
  logic [15:0][7:0] head_pair;
  logic [3:0]       head_offset;

  assign head_word = next_position[5:3];
  assign head_pair = {ring[head_word + 3'd1], ring[head_word]};
  assign head_offset = {1'b0, next_position[2:0]};
  assign enter_byte0 = head_pair[head_offset];
  assign enter_byte1 = head_pair[head_offset + 4'd1];
  assign enter_byte2 = head_pair[head_offset + 4'd2];
  assign enter_insert = (lookahead_count > 6'd2);

  // Align words, taken a cycle ahead. The byte written at that edge is kept
  // aside and patched in, so stage A sees every byte present in its cycle.
  logic [2:0][63:0] align_taken;
  logic [2:0]       patch_word;
  logic             patch_valid;
  logic [4:0]       patch_index;
  logic [7:0]       patch_byte;

  assign patch_word = arrived_position[5:3] - align_word;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      align_taken[i] <= ring[align_word + 3'(i)];
    end
    patch_valid <= take_byte && (patch_word < 3'd3);
    patch_index <= {patch_word[1:0], arrived_position[2:0]};
    patch_byte <= item_byte;
  end

  always_comb begin
    align_words = align_taken;
    for (int k = 0; k < 24; k++) begin
      if (patch_valid && (patch_index == 5'(k))) begin
        align_words[k / 8][8 * (k % 8) +: 8] = patch_byte;
      end
    end
  end

  // Compare bytes
  logic [15:0][7:0] compare_pair;
  logic [15:0]      compare_ahead;

  assign compare_pair = {ring[compare_base[5:3] + 3'd1], ring[compare_base[5:3]]};
  for (genvar j = 0; j < 8; j++) begin : gen_compare_byte
    assign compare_bytes[j] = compare_pair[{1'b0, compare_base[2:0]} + 4'(j)];
  end

  assign compare_ahead = arrived_position - compare_base;
  assign compare_available = compare_ahead[15] ? 4'd0 : ((compare_ahead[14:3] != 12'd0) ? 4'd8 : compare_ahead[3:0]);

  // Window write words
  assign even_word_data = ring[{even_pair, 1'b0}];
  assign odd_word_data = ring[{odd_pair, 1'b1}];

endmodule
