// One lane partition: hashing, head banks, window copies, compare and token FIFO
//
// Every lane pin is registered. A byte taken at the feed port waits a cycle in
// the input register and enters stage H 24 cycles after that as position p,
// unless the token credit holds it. Stage H hashes p to a bucket, B shifts p into
// the bucket and keeps the four stamps it held, D to C compare each way's
// candidate in its own window copy, S decides the token and T writes it into the
// token FIFO 13 cycles after H. Between segments the lane control swaps streams
// through the checkpoint and restore ports.
module match_lane
  import match_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         feed_valid,
  output logic         feed_ready,
  input  logic [1:0]   feed_kind,
  input  logic [27:0]  feed_data,

  output logic         token_valid,
  input  logic         token_ready,
  output logic [31:0]  token_data,

  input  logic         restore_valid,
  output logic         restore_ready,
  input  logic [255:0] restore_data,

  output logic         checkpoint_valid,
  input  logic         checkpoint_ready,
  output logic [127:0] checkpoint_data,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Control and segment state
  logic [27:0]       item_data;
  logic              idle_next;
  logic              drained_next;
  logic              start_taken;
  logic              segment_begin;
  logic [15:0]       begin_position;
  logic [12:0]       begin_history;
  logic              segment_open;
  logic              items_pending;
  logic              end_internal;
  logic [15:0]       next_position;
  logic [12:0]       next_history;
  logic [5:0]        tag;
  logic [5:0]        max_length;
  logic [12:0]       max_distance;
  logic [11:0]       segment_drops;

  logic              control_active;
  logic [3:0]        control_enable;
  logic              control_write;
  logic [7:0]        control_row;
  logic [63:0]       control_even_data;
  logic [63:0]       control_odd_data;
  logic [2:0]        control_ring_word;
  logic              load_valid;
  logic [2:0]        load_word;
  logic [63:0]       load_data;

  logic              rehash_start;
  logic [15:0]       rehash_position;
  logic [12:0]       rehash_history;
  logic              rehash_word_valid;
  logic [255:0]      rehash_word;
  logic              rehash_busy;
  logic [11:0]       rehash_drops;
  logic [3:0]        rehash_access_valid;
  logic [3:0][6:0]   rehash_access_row;
  logic [3:0][15:0]  rehash_access_base;
  logic [3:0][3:0]   rehash_access_mask;

  // Pipeline
  logic              entry_allowed;
  logic              enter_valid;
  logic              enter_end;
  logic              enter_insert;
  logic [7:0]        enter_byte0;
  logic [7:0]        enter_byte1;
  logic [7:0]        enter_byte2;
  logic [1:0]        enter_bank;
  logic [6:0]        enter_row;

  logic [2:0][63:0]  align_words;
  logic [15:0]       compare_base;
  logic [7:0][7:0]   compare_bytes;
  logic [3:0]        compare_available;
  logic [1:0]        even_pair;
  logic [1:0]        odd_pair;
  logic [63:0]       even_word_data;
  logic [63:0]       odd_word_data;

  logic              banks_clear_done;
  logic [3:0]        bank_access_valid;
  logic [3:0][6:0]   bank_access_row;
  logic [3:0][15:0]  bank_access_base;
  logic [3:0][3:0]   bank_access_mask;
  logic [3:0][63:0]  bank_bucket_old;

  logic [WAYS-1:0]        read_valid;
  logic [WAYS-1:0]        read_continue;
  logic [WAYS-1:0][12:0]  read_word;
  logic [WAYS-1:0][63:0]  even_read_data;
  logic [WAYS-1:0][63:0]  odd_read_data;
  logic [WAYS-1:0][12:0]  written_words;
  logic                   written_complete;
  logic                   written_load;

  logic [WAYS-1:0]        continue_valid;
  logic [12:0]            continue_word;
  logic [2:0]             continue_shift;
  logic                   compare_next_continue;
  logic [15:0]            compare_next_position;
  logic [2:0]             align_next_base;
  logic [WAYS-1:0][3:0]   equal_count;
  logic [WAYS-1:0][12:0]  distance;
  logic [WAYS-1:0][15:0]  candidate_start;

  logic              token_write;
  logic [31:0]       token_write_data;
  logic              select_active;
  logic              token_leave;
  logic [4:0]        items_in_flight;

  lane_input u_lane_input (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .feed_valid(feed_valid),
    .feed_ready(feed_ready),
    .feed_kind(feed_kind),
    .feed_data(feed_data),
    .item_data(item_data),
    .idle_next(idle_next),
    .drained_next(drained_next),
    .start_taken(start_taken),
    .segment_begin(segment_begin),
    .begin_position(begin_position),
    .begin_history(begin_history),
    .segment_open(segment_open),
    .items_pending(items_pending),
    .end_internal(end_internal),
    .next_position(next_position),
    .next_history(next_history),
    .entry_allowed(entry_allowed),
    .enter_valid(enter_valid),
    .enter_end(enter_end),
    .enter_insert(enter_insert),
    .enter_byte0(enter_byte0),
    .enter_byte1(enter_byte1),
    .enter_byte2(enter_byte2),
    .align_word(align_next_base),
    .align_words(align_words),
    .compare_base(compare_base),
    .compare_bytes(compare_bytes),
    .compare_available(compare_available),
    .even_pair(even_pair),
    .odd_pair(odd_pair),
    .even_word_data(even_word_data),
    .odd_word_data(odd_word_data),
    .load_valid(load_valid),
    .load_word(load_word),
    .load_data(load_data)
  );

  // Stage H
  logic        h_insert;
  logic [12:0] h_limit;

  hash_unit u_hash_unit (
    .byte0(enter_byte0),
    .byte1(enter_byte1),
    .byte2(enter_byte2),
    .bank(enter_bank),
    .row(enter_row)
  );

  assign h_insert = enter_valid && !enter_end && enter_insert;
  assign h_limit = (next_history < max_distance) ? next_history : max_distance;

  for (genvar b = 0; b < 4; b++) begin : gen_bank_access
    assign bank_access_valid[b] = rehash_busy ? rehash_access_valid[b] : (h_insert && (enter_bank == 2'(b)));
    assign bank_access_row[b] = rehash_busy ? rehash_access_row[b] : enter_row;
    assign bank_access_base[b] = rehash_busy ? rehash_access_base[b] : next_position;
    assign bank_access_mask[b] = rehash_busy ? rehash_access_mask[b] : 4'b0001;
  end

  head_banks u_head_banks (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .clear_done(banks_clear_done),
    .access_valid(bank_access_valid),
    .access_row(bank_access_row),
    .access_base(bank_access_base),
    .access_mask(bank_access_mask),
    .bucket_old(bank_bucket_old)
  );

  // Stage B
  logic        b_valid;
  logic        b_end;
  logic        b_insert;
  logic [15:0] b_position;
  logic [1:0]  b_bank;
  logic [12:0] b_limit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= enter_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    b_end <= enter_end;
    b_insert <= h_insert;
    b_position <= next_position;
    b_bank <= enter_bank;
    b_limit <= h_limit;
  end

  // Stage D
  logic        d_valid;
  logic        d_end;
  logic        d_insert;
  logic [15:0] d_position;
  logic [12:0] d_limit;
  logic [63:0] d_stamps;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= b_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    d_end <= b_end;
    d_insert <= b_valid && b_insert;
    d_position <= b_position;
    d_limit <= b_limit;
    d_stamps <= bank_bucket_old[b_bank];
  end

  // Stages W, A, C and S
  logic        w_valid;
  logic        w_end;
  logic [15:0] window_position;
  logic        a_valid;
  logic        a_end;
  logic [15:0] a_position;
  logic        c_valid;
  logic        c_end;
  logic [15:0] c_position;
  logic        s_valid;
  logic        s_end;
  logic [15:0] s_position;
  logic [7:0]  s_literal;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      w_valid <= 1'b0;
      a_valid <= 1'b0;
      c_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      w_valid <= d_valid;
      a_valid <= w_valid;
      c_valid <= a_valid;
      s_valid <= c_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    w_end <= d_end;
    a_end <= w_end;
    a_position <= window_position;
    c_end <= a_end;
    c_position <= a_position;
    s_end <= c_end;
    s_position <= c_position;
    s_literal <= compare_bytes[0];
  end

  // Position at stage W, or the next one to reach it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_position <= '0;
    end else if (segment_begin) begin
      window_position <= begin_position;
    end else if (w_valid && !w_end) begin
      window_position <= window_position + 16'd1;
    end
  end

  // The copies take the new position a cycle after the segment begins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      written_load <= 1'b0;
    end else begin
      written_load <= segment_begin;
    end
  end
  // Ring bases for stages A and C, set one stage early
  assign align_next_base = control_active ? control_ring_word : ((continue_valid != '0) ? continue_word[2:0] : (window_position[5:3] - 3'd1));

  always_ff @(posedge core_clk) begin
    compare_base <= compare_next_continue ? compare_next_position : a_position;
  end

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    candidate_compare u_compare (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .d_valid(d_valid && d_insert),
      .d_position(d_position),
      .d_stamp(d_stamps[16*w +: 16]),
      .d_limit(d_limit),
      .d_lost(!d_position[0] && (d_position[2:1] == 2'(w))),
      .continue_valid(continue_valid[w]),
      .continue_word(continue_word),
      .continue_shift(continue_shift),
      .written_words(written_words[w]),
      .read_valid(read_valid[w]),
      .read_continue(read_continue[w]),
      .read_word(read_word[w]),
      .even_data(even_read_data[w]),
      .odd_data(odd_read_data[w]),
      .align_next_base(align_next_base[1:0]),
      .align_words(align_words),
      .compare_bytes(compare_bytes),
      .compare_available(compare_available),
      .equal_count(equal_count[w]),
      .distance(distance[w]),
      .start(candidate_start[w])
    );
  end

  history_window u_history_window (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .read_valid(read_valid),
    .read_continue(read_continue),
    .read_word(read_word),
    .even_read_data(even_read_data),
    .odd_read_data(odd_read_data),
    .written_load(written_load),
    .written_target(window_position[15:3]),
    .written_words(written_words),
    .written_complete(written_complete),
    .even_pair(even_pair),
    .odd_pair(odd_pair),
    .even_word_data(even_word_data),
    .odd_word_data(odd_word_data),
    .control_active(control_active),
    .control_enable(control_enable),
    .control_write(control_write),
    .control_row(control_row),
    .control_even_data(control_even_data),
    .control_odd_data(control_odd_data)
  );

  match_select u_match_select (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .segment_begin(segment_begin),
    .max_length(max_length),
    .tag(tag),
    .end_internal(end_internal),
    .drop_count(segment_drops),
    .s_valid(s_valid),
    .s_end(s_end),
    .s_position(s_position),
    .s_literal(s_literal),
    .equal_count(equal_count),
    .distance(distance),
    .start(candidate_start),
    .continue_valid(continue_valid),
    .continue_word(continue_word),
    .continue_shift(continue_shift),
    .compare_next_continue(compare_next_continue),
    .compare_next_position(compare_next_position),
    .token_write(token_write),
    .token_data(token_write_data),
    .token_leave(token_leave),
    .active(select_active)
  );

  // Items in stages B to T, for the entry credit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      items_in_flight <= '0;
    end else begin
      items_in_flight <= items_in_flight + 5'(enter_valid) - 5'(token_leave);
    end
  end

  token_fifo u_token_fifo (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_valid(token_write),
    .write_data(token_write_data),
    .items_in_flight(items_in_flight),
    .entry_allowed(entry_allowed),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_data(token_data)
  );

  // Drained in the next cycle, for the registered feed_ready
  assign drained_next = !segment_open && !items_pending && (items_in_flight == 5'd0) && !select_active && written_complete;

  lane_control u_lane_control (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .banks_ready(banks_clear_done),
    .idle_next(idle_next),
    .start_taken(start_taken),
    .start_fields(item_data),
    .held_position(next_position),
    .held_history(next_history),
    .segment_begin(segment_begin),
    .begin_position(begin_position),
    .begin_history(begin_history),
    .tag(tag),
    .max_length(max_length),
    .max_distance(max_distance),
    .segment_drops(segment_drops),
    .checkpoint_valid(checkpoint_valid),
    .checkpoint_ready(checkpoint_ready),
    .checkpoint_data(checkpoint_data),
    .restore_valid(restore_valid),
    .restore_ready(restore_ready),
    .restore_data(restore_data),
    .control_active(control_active),
    .control_enable(control_enable),
    .control_write(control_write),
    .control_row(control_row),
    .control_even_data(control_even_data),
    .control_odd_data(control_odd_data),
    .copy_even_data(even_read_data[0]),
    .copy_odd_data(odd_read_data[0]),
    .ring_word(control_ring_word),
    .ring_data(align_words[0]),
    .load_valid(load_valid),
    .load_word(load_word),
    .load_data(load_data),
    .rehash_start(rehash_start),
    .rehash_position(rehash_position),
    .rehash_history(rehash_history),
    .rehash_word_valid(rehash_word_valid),
    .rehash_word(rehash_word),
    .rehash_busy(rehash_busy),
    .rehash_drops(rehash_drops)
  );

  rehash_unit u_rehash_unit (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(rehash_start),
    .start_position(rehash_position),
    .start_history(rehash_history),
    .word_valid(rehash_word_valid),
    .word_data(rehash_word),
    .busy(rehash_busy),
    .access_valid(rehash_access_valid),
    .access_row(rehash_access_row),
    .access_base(rehash_access_base),
    .access_mask(rehash_access_mask),
    .drop_count(rehash_drops)
  );

endmodule
