// Rehash unit: inserts a restored tail into the head banks
//
// We hash restore word k once word k+1 has arrived, because its last group needs
// two bytes of the next word, in ten steps of which eight carry a group of four
// positions. In every step each bank first pops the head of its queue into a
// read-modify-write and then takes the group's inserts, one entry per bucket, and
// a full queue simply overwrites its oldest entries, which are counted as
// dropped. The steps stall while the next word is late, so the result does not
// depend on when the words arrive.

module rehash_unit
  import match_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic [15:0]       start_position,
  input  logic [12:0]       start_history,
  input  logic              word_valid,
  input  logic [255:0]      word_data,
  output logic              busy,

  output logic [3:0]        access_valid,
  output logic [3:0][6:0]   access_row,
  output logic [3:0][15:0]  access_base,
  output logic [3:0][3:0]   access_mask,
  output logic [11:0]       drop_count
);

  localparam int QUEUE_DEPTH = 16;

  // Range of offsets from the first group
  logic [13:0] base_group;
  logic [11:0] range_low;
  logic [11:0] range_high;
  logic [11:0] upper;

  assign upper = 12'd4064 + {7'd0, start_position[4:0]};

  always_ff @(posedge clk) begin
    if (start) begin
      base_group <= {start_position[15:5], 3'd0} - 14'd1016;
      range_high <= upper - 12'd3;
      range_low <= ({1'b0, upper} > start_history) ? (upper - start_history[11:0]) : 12'd0;
    end
  end

  // Word buffers
  logic         active;
  logic         current_valid;
  logic         next_valid;
  logic [6:0]   current_index;
  logic [3:0]   phase;
  logic         draining;
  logic         finishing;
  logic         step;
  logic         word_done;
  logic [255:0] current_data;
  logic [255:0] next_data;
  logic         load_current;
  logic         load_next;
  logic         current_clk;
  logic         next_clk;
  logic [3:0]   queue_empty;

  assign step = (current_valid && (next_valid || (current_index == 7'd127))) || draining;
  assign word_done = current_valid && step && (phase == 4'd9);
  assign load_current = (word_valid && !current_valid) || (word_done && (next_valid || word_valid));
  assign load_next = word_valid && current_valid && (!word_done || next_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      current_index <= '0;
      phase <= '0;
      draining <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      current_index <= '0;
      phase <= '0;
      draining <= 1'b0;
      finishing <= 1'b0;
    end else begin
      if (word_done) begin
        current_valid <= next_valid || word_valid;
        next_valid <= next_valid && word_valid;
        current_index <= current_index + 7'd1;
        if (current_index == 7'd127) begin
          draining <= 1'b1;
        end
      end else if (word_valid) begin
        current_valid <= 1'b1;
        next_valid <= next_valid || current_valid;
      end
      if (current_valid && step) begin
        phase <= (phase == 4'd9) ? 4'd0 : (phase + 4'd1);
      end
      finishing <= draining && (&queue_empty);
      if (finishing) begin
        draining <= 1'b0;
        active <= 1'b0;
      end
    end
  end

  clock_gate u_current_gate (
    .clk(clk),
    .enable(load_current),
    .scan_en(scan_en),
    .gated_clk(current_clk)
  );

  clock_gate u_next_gate (
    .clk(clk),
    .enable(load_next),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge current_clk) begin
    current_data <= (word_done && next_valid) ? next_data : word_data;
  end

  always_ff @(posedge next_clk) begin
    next_data <= word_data;
  end

  assign busy = active;

  // Group of the next step, prepared a cycle ahead
  logic [255:0]     coming_data;
  logic [15:0]      coming_next;
  logic [3:0]       coming_phase;
  logic [6:0]       coming_index;
  logic             coming_group;
  logic [9:0]       coming_group_index;
  logic [33:0][7:0] coming_source;
  logic [5:0][7:0]  coming_bytes;
  logic [3:0]       coming_in_range;
  logic [3:0][1:0]  coming_bank;
  logic [3:0][6:0]  coming_row;
  logic [3:0][3:0]  coming_same;
  logic [3:0]       coming_leader;
  logic [3:0][3:0]  coming_mask;
  logic [3:0][1:0]  coming_rank;

  assign coming_data = load_current ? ((word_done && next_valid) ? next_data : word_data) : current_data;
  assign coming_next = load_next ? word_data[15:0] : next_data[15:0];
  assign coming_phase = (current_valid && step) ? ((phase == 4'd9) ? 4'd0 : (phase + 4'd1)) : phase;
  assign coming_index = word_done ? (current_index + 7'd1) : current_index;
  assign coming_group = (coming_phase < 4'd8);
  assign coming_group_index = {coming_index, coming_phase[2:0]};
  assign coming_source = {coming_next, coming_data};

  for (genvar j = 0; j < 6; j++) begin : gen_group_byte
    assign coming_bytes[j] = coming_source[{1'b0, coming_phase[2:0], 2'd0} + 6'(j)];
  end

  for (genvar j = 0; j < 4; j++) begin : gen_group_hash
    logic [11:0] offset;

    assign offset = {coming_group_index, 2'(j)};
    assign coming_in_range[j] = coming_group && (offset >= range_low) && (offset <= range_high);

    hash_unit u_hash (
      .byte0(coming_bytes[j]),
      .byte1(coming_bytes[j + 1]),
      .byte2(coming_bytes[j + 2]),
      .bank(coming_bank[j]),
      .row(coming_row[j])
    );
  end

  // One entry per bucket, in order of first insert
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        coming_same[i][j] = coming_in_range[i] && coming_in_range[j] && (coming_bank[i] == coming_bank[j]) && (coming_row[i] == coming_row[j]);
      end
    end
    for (int j = 0; j < 4; j++) begin
      coming_leader[j] = coming_in_range[j];
      coming_rank[j] = 2'd0;
      coming_mask[j] = 4'd0;
      for (int i = 0; i < 4; i++) begin
        if (i < j) begin
          if (coming_same[i][j]) begin
            coming_leader[j] = 1'b0;
          end
        end else begin
          coming_mask[j][i] = coming_same[j][i];
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < j; i++) begin
        if (coming_leader[i] && (coming_bank[i] == coming_bank[j])) begin
          coming_rank[j] = coming_rank[j] + 2'd1;
        end
      end
    end
  end

  logic [3:0]       leader;
  logic [3:0][3:0]  leader_mask;
  logic [3:0][1:0]  leader_rank;
  logic [3:0][1:0]  bank;
  logic [3:0][6:0]  row;
  logic [13:0]      group_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leader <= '0;
    end else begin
      leader <= coming_leader;
    end
  end

  always_ff @(posedge clk) begin
    leader_mask <= coming_mask;
    leader_rank <= coming_rank;
    bank <= coming_bank;
    row <= coming_row;
    group_position <= base_group + {4'd0, coming_group_index};
  end

  logic append;

  assign append = current_valid && step;

  // Bank queues
  logic [3:0][4:0] drop_per_bank;

  for (genvar b = 0; b < 4; b++) begin : gen_queue
    logic [QUEUE_DEPTH-1:0][6:0] entry_row;
    logic [QUEUE_DEPTH-1:0][13:0] entry_group;
    logic [QUEUE_DEPTH-1:0][3:0] entry_mask;
    logic [3:0] head;
    logic [4:0] count;
    logic       pop;
    logic [3:0] head_after_pop;
    logic [4:0] count_after_pop;
    logic [3:0] tail;
    logic [2:0] append_count;
    logic [5:0] total;
    logic [2:0] drop_entries;
    logic [4:0] dropped_inserts;

    assign pop = step && (count != 5'd0);
    assign head_after_pop = head + 4'(pop);
    assign count_after_pop = count - 5'(pop);
    assign tail = head + count[3:0];

    always_comb begin
      append_count = 3'd0;
      for (int j = 0; j < 4; j++) begin
        if (append && leader[j] && (bank[j] == 2'(b))) begin
          append_count = append_count + 3'd1;
        end
      end
    end

    assign total = {1'b0, count_after_pop} + {3'd0, append_count};
    assign drop_entries = (total > 6'(QUEUE_DEPTH)) ? 3'(total - 6'(QUEUE_DEPTH)) : 3'd0;

    always_comb begin
      dropped_inserts = 5'd0;
      for (int t = 0; t < 3; t++) begin
        if (3'(t) < drop_entries) begin
          dropped_inserts = dropped_inserts + 5'($countones(entry_mask[head_after_pop + 4'(t)]));
        end
      end
    end

    assign drop_per_bank[b] = dropped_inserts;

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        head <= '0;
        count <= '0;
      end else begin
        head <= head_after_pop + {1'b0, drop_entries};
        count <= (total > 6'(QUEUE_DEPTH)) ? 5'(QUEUE_DEPTH) : total[4:0];
      end
    end

    for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : gen_slot
      logic [3:0] hit;
      logic       slot_write;
      logic       slot_clk;
      logic [6:0] slot_row;
      logic [3:0] slot_mask;
      logic [6:0] stored_row;
      logic [13:0] stored_group;
      logic [3:0] stored_mask;

      always_comb begin
        slot_row = '0;
        slot_mask = '0;
        for (int j = 0; j < 4; j++) begin
          hit[j] = append && leader[j] && (bank[j] == 2'(b)) && ((tail + {2'd0, leader_rank[j]}) == 4'(s));
          if (hit[j]) begin
            slot_row = row[j];
            slot_mask = leader_mask[j];
          end
        end
      end

      assign slot_write = (hit != 4'd0);

      clock_gate u_gate (
        .clk(clk),
        .enable(slot_write),
        .scan_en(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored_row <= slot_row;
        stored_group <= group_position;
        stored_mask <= slot_mask;
      end

      assign entry_row[s] = stored_row;
      assign entry_group[s] = stored_group;
      assign entry_mask[s] = stored_mask;
    end

    assign queue_empty[b] = (count == 5'd0);
    assign access_valid[b] = pop;
    assign access_row[b] = entry_row[head];
    assign access_base[b] = {entry_group[head], 2'd0};
    assign access_mask[b] = pop ? entry_mask[head] : 4'd0;
  end

  // Dropped inserts, summed a cycle later
  logic [3:0][4:0] drop_last;
  logic [6:0]  drop_step;
  logic [12:0] drop_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      drop_last <= '0;
    end else begin
      drop_last <= drop_per_bank;
    end
  end

  assign drop_step = 7'(drop_last[0]) + 7'(drop_last[1]) + 7'(drop_last[2]) + 7'(drop_last[3]);
  assign drop_sum = {1'b0, drop_count} + {6'd0, drop_step};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      drop_count <= '0;
    end else if (drop_sum[12]) begin
      drop_count <= 12'hfff;
    end else begin
      drop_count <= drop_sum[11:0];
    end
  end

endmodule
