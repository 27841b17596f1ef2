// Context store: eight 4 KB slots in four 256x256 macros, the slot table and the stream directory
//
// The tables are flops, read and written in the same cycle, one table operation a
// cycle: a STREAM_RESET mark first, then a step of the switch engine, then the end
// of one move. The switch engine runs one lane switch at a time: it decides from the
// directory, chooses and spills a slot where one is needed, fills the new stream
// from chip memory, and then moves words between the slot and the lane, reading
// restore word e before it writes checkpoint word e over it. A spill is followed at
// once by the fill, or by a sync when the switch only checkpoints, and the first
// beat of that answer confirms it. Until then the slot keeps the spilled stream. A
// stream that leaves a lane stays moving, with its slot held, until its last
// checkpoint word is written and its end token has left the egress port.
module context_store
  import match_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 switch_valid,
  output logic                 switch_ready,
  input  logic [1:0]           switch_lane,
  input  logic [5:0]           switch_new_tag,
  input  logic                 switch_new_fresh,
  input  logic                 switch_old_valid,
  input  logic [5:0]           switch_old_tag,
  input  logic                 switch_old_discard,
  output logic                 switch_reply_valid,
  output logic                 switch_reply_restore,

  input  logic                 mark_valid,
  input  logic [5:0]           mark_tag,

  output logic [3:0]           moving_valid,
  output logic [3:0][5:0]      moving_tag,
  input  logic [3:0]           segment_end,
  input  logic [3:0]           end_token_left,

  output logic                 restore_valid,
  input  logic                 restore_ready,
  output logic [1:0]           restore_lane,
  output logic [255:0]         restore_data,

  input  logic [3:0]           checkpoint_valid,
  output logic [3:0]           checkpoint_ready,
  input  logic [3:0][127:0]    checkpoint_data,

  output logic                 push_valid,
  input  logic                 push_ready,
  output logic [127:0]         push_data,
  output logic                 push_header,
  input  logic                 pop_valid,
  output logic                 pop_ready,
  input  logic [127:0]         pop_data,
  input  logic                 link_up
);

  typedef enum logic [2:0] {
    PLACE_NONE,
    PLACE_LANE,
    PLACE_MOVING,
    PLACE_SLOT,
    PLACE_SPILLING,
    PLACE_MEMORY,
    PLACE_FILLING
  } place_t;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_IDLE,
    SLOT_BUSY
  } slot_state_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_DECIDE,
    ENGINE_CHOOSE,
    ENGINE_SPILL,
    ENGINE_CONFIRM,
    ENGINE_FILL,
    ENGINE_TRANSFER,
    ENGINE_FINISH
  } engine_state_t;

  typedef enum logic [2:0] {
    SPILL_HEADER,
    SPILL_READ,
    SPILL_WAIT,
    SPILL_LOWER,
    SPILL_UPPER
  } spill_step_t;

  localparam logic [1:0] CMD_SYNC = 2'd3;

  // Directory
  place_t [STREAMS-1:0]  dir_place;
  logic [STREAMS-1:0][2:0] dir_slot;
  logic [STREAMS-1:0][15:0] dir_position;
  logic [STREAMS-1:0][12:0] dir_history;

  // Slot table
  slot_state_t [SLOTS-1:0] slot_state;
  logic [SLOTS-1:0][5:0] slot_owner;
  logic [SLOTS-1:0][SLOTS-1:0] slot_older;

  // Moves, one per lane
  logic [3:0]            move_valid;
  logic [3:0][5:0]       move_tag;
  logic [3:0]            move_checkpoint;
  logic [3:0][2:0]       move_slot;
  logic [3:0]            move_written;
  logic [3:0]            move_marked;
  logic [3:0][7:0]       move_ends;
  logic [3:0][7:0]       ends_outstanding;
  logic [3:0][7:0]       ends_next;

  // Switch engine
  engine_state_t         engine_state;
  logic [1:0]            engine_lane;
  logic [5:0]            engine_new;
  logic [5:0]            engine_old;
  logic                  engine_old_valid;
  logic                  engine_old_discard;
  logic                  engine_fresh;
  logic                  engine_checkpoint;
  logic                  engine_restore;
  logic                  engine_fill;
  logic [2:0]            engine_slot;
  logic [5:0]            engine_victim;
  logic [6:0]            first_entry;
  logic [15:0]           new_position;
  logic [12:0]           new_history;

  // Spill and fill
  spill_step_t           spill_step;
  logic [6:0]            spill_word;
  logic                  fill_header_sent;
  logic [7:0]            fill_beat;
  logic [127:0]          lower_half;

  // Word transfer
  logic                  restore_header_sent;
  logic [7:0]            restore_read_count;
  logic [7:0]            restore_sent_count;
  logic                  checkpoint_header_taken;
  logic                  checkpoint_lower_held;
  logic [7:0]            checkpoint_written;
  logic                  checkpoint_behind;

  // Macro access
  logic                  access_enable;
  logic                  access_write;
  logic [2:0]            access_slot;
  logic [6:0]            access_word;
  logic [255:0]          access_data;
  logic [1:0]            read_macro;
  logic [3:0]            memory_enable;
  logic                  memory_write;
  logic [7:0]            memory_address;
  logic [255:0]          memory_data;
  logic [1:0]            read_stage;
  logic [3:0][255:0]     macro_read_data;
  logic [255:0]          read_data;

  // Table operations of this cycle
  logic                  mark_op;
  logic                  engine_op;
  logic                  decide_now;
  logic                  decide_settled;
  place_t                new_place;
  logic                  choose_now;
  logic                  spill_confirm;
  logic                  answer_seen;
  logic                  fill_done;
  logic                  finish_now;
  logic                  engine_go;
  logic [3:0]            move_done;
  logic [3:0]            move_end_op;
  logic [1:0]            move_end_lane;
  logic                  move_end_any;

  // Slot choice
  logic                  free_found;
  logic [2:0]            free_slot;
  logic                  victim_found;
  logic [2:0]            victim_slot;
  logic                  choice_free_found;
  logic [2:0]            choice_free_slot;
  logic                  choice_victim_found;
  logic [2:0]            choice_victim_slot;
  logic                  choice_valid;
  logic                  choose_settled;

  // Engine step signals
  logic                  restore_read_issue;
  logic                  checkpoint_write_issue;
  logic                  checkpoint_header_take;
  logic                  checkpoint_header_ready;
  logic                  checkpoint_lower_ready;
  logic                  checkpoint_upper_ready;
  logic                  checkpoint_lower_take;
  logic [127:0]          lane_checkpoint_data;
  logic                  lane_checkpoint_valid;
  logic                  spill_read_issue;
  logic                  spill_push_lower;
  logic                  spill_push_upper;
  logic                  spill_push_header;
  logic                  fill_push_header;
  logic                  fill_take;
  logic                  fill_write_issue;
  logic                  transfer_done;
  logic [6:0]            restore_entry;
  logic [6:0]            checkpoint_entry;
  logic [1:0]            mark_lane_index;
  logic                  mark_lane_found;

  assign mark_op = mark_valid;
  assign engine_go = !mark_op;

  // Engine steps that write the tables, each taken only when no mark does
  assign decide_now = (engine_state == ENGINE_DECIDE) && decide_settled && !move_valid[engine_lane]
                      && (new_place != PLACE_SPILLING) && (new_place != PLACE_FILLING);

  // The new stream's place is read a cycle ahead, so DECIDE waits a cycle after it
  // is entered. Nothing else writes that entry while the port is held.
  always_ff @(posedge clk) begin
    new_place <= dir_place[engine_new];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_settled <= 1'b0;
    end else begin
      decide_settled <= (engine_state == ENGINE_DECIDE);
    end
  end
  assign choose_now = (engine_state == ENGINE_CHOOSE) && choice_valid;
  // The answer beat is registered before it confirms, which keeps the FIFO's pointer
  // compare off the table write enables. The beat stays in the FIFO meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_seen <= 1'b0;
    end else begin
      answer_seen <= (engine_state == ENGINE_CONFIRM) && fill_header_sent && pop_valid;
    end
  end

  assign spill_confirm = (engine_state == ENGINE_CONFIRM) && answer_seen && link_up;
  assign fill_done = fill_take && (fill_beat == 8'd255);
  assign finish_now = (engine_state == ENGINE_FINISH);
  assign engine_op = decide_now || choose_now || spill_confirm || fill_done || finish_now;

  // End tokens per lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ends_next[lane] = ends_outstanding[lane] + 8'(segment_end[lane]) - 8'(end_token_left[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_outstanding <= '0;
    end else begin
      ends_outstanding <= ends_next;
    end
  end

  // Moves that may end, one a cycle, lowest lane first
  always_comb begin
    move_end_any = 1'b0;
    move_end_lane = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      move_done[lane] = move_valid[lane] && move_written[lane] && (move_ends[lane] == 8'd0);
    end
    for (int lane = 3; lane >= 0; lane--) begin
      if (move_done[lane]) begin
        move_end_any = 1'b1;
        move_end_lane = 2'(lane);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      move_end_op[lane] = move_end_any && (move_end_lane == 2'(lane)) && !mark_op && !engine_op;
    end
  end

  // Lane that a marked stream is moving out of
  always_comb begin
    mark_lane_found = 1'b0;
    mark_lane_index = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (move_valid[lane] && (move_tag[lane] == mark_tag)) begin
        mark_lane_found = 1'b1;
        mark_lane_index = 2'(lane);
      end
    end
  end

  // Slot choice: the lowest free slot, else the idle slot written longest ago. It is
  // registered, so CHOOSE waits a cycle after it is entered and checks that the
  // chosen slot is still in the state it was chosen for.
  always_ff @(posedge clk) begin
    choice_free_found <= free_found;
    choice_free_slot <= free_slot;
    choice_victim_found <= victim_found;
    choice_victim_slot <= victim_slot;
  end

  assign choice_valid = choose_settled
                        && ((choice_free_found && (slot_state[choice_free_slot] == SLOT_FREE))
                            || (!choice_free_found && choice_victim_found
                                && (slot_state[choice_victim_slot] == SLOT_IDLE)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choose_settled <= 1'b0;
    end else begin
      choose_settled <= (engine_state == ENGINE_CHOOSE) && !mark_op;
    end
  end

  always_comb begin
    free_found = 1'b0;
    free_slot = 3'd0;
    victim_found = 1'b0;
    victim_slot = 3'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      logic oldest;
      oldest = (slot_state[slot] == SLOT_IDLE);
      for (int other = 0; other < SLOTS; other++) begin
        if (other != slot && slot_state[other] == SLOT_IDLE && !slot_older[slot][other]) begin
          oldest = 1'b0;
        end
      end
      if (slot_state[slot] == SLOT_FREE) begin
        free_found = 1'b1;
        free_slot = 3'(slot);
      end
      if (oldest) begin
        victim_found = 1'b1;
        victim_slot = 3'(slot);
      end
    end
  end

  // Checkpoint beats of the switching lane
  assign lane_checkpoint_valid = checkpoint_valid[engine_lane];
  assign lane_checkpoint_data = checkpoint_data[engine_lane];

  assign checkpoint_header_ready = engine_checkpoint && !checkpoint_header_taken
                                   && (engine_state != ENGINE_IDLE) && (engine_state != ENGINE_DECIDE);
  assign checkpoint_header_take = checkpoint_header_ready && lane_checkpoint_valid;

  // Word transfer
  //
  // A restore read goes first. The upper half of a checkpoint word is taken only in
  // a cycle where its write can go to the macro, and only once the restore read of
  // the same word has been issued.
  assign restore_entry = first_entry + restore_read_count[6:0];
  assign checkpoint_entry = (engine_restore ? first_entry : 7'd0) + checkpoint_written[6:0];

  assign restore_read_issue = (engine_state == ENGINE_TRANSFER) && engine_restore && restore_header_sent
                              && !restore_valid && (read_stage == 2'd0) && (restore_read_count != 8'd128);

  assign checkpoint_lower_ready = (engine_state == ENGINE_TRANSFER) && engine_checkpoint
                                  && checkpoint_header_taken && !checkpoint_lower_held
                                  && (checkpoint_written != 8'd128);
  assign checkpoint_lower_take = checkpoint_lower_ready && lane_checkpoint_valid;

  // checkpoint_behind is checkpoint_written < restore_read_count, kept in a flop
  // because the compare was too slow on the way to the lanes' pins
  assign checkpoint_upper_ready = (engine_state == ENGINE_TRANSFER) && engine_checkpoint
                                  && checkpoint_lower_held && !restore_read_issue
                                  && (!engine_restore || checkpoint_behind);
  assign checkpoint_write_issue = checkpoint_upper_ready && lane_checkpoint_valid;

  always_comb begin
    checkpoint_ready = '0;
    checkpoint_ready[engine_lane] = checkpoint_header_ready || checkpoint_lower_ready || checkpoint_upper_ready;
  end

  assign transfer_done = (!engine_restore || (restore_sent_count == 8'd129))
                         && (!engine_checkpoint || (checkpoint_written == 8'd128));

  // Spill: header, then each word read once and sent as two halves
  assign spill_push_header = (engine_state == ENGINE_SPILL) && (spill_step == SPILL_HEADER) && link_up;
  assign spill_read_issue = (engine_state == ENGINE_SPILL) && (spill_step == SPILL_READ) && link_up;
  assign spill_push_lower = (engine_state == ENGINE_SPILL) && (spill_step == SPILL_LOWER) && link_up;
  assign spill_push_upper = (engine_state == ENGINE_SPILL) && (spill_step == SPILL_UPPER) && link_up;

  // Fill: header, then two beats a word, written as the upper half arrives. After a
  // spill the same header goes out in CONFIRM, as a sync when there is no fill, and
  // the answer to a sync is taken there.
  assign fill_push_header = ((engine_state == ENGINE_FILL) || (engine_state == ENGINE_CONFIRM))
                            && !fill_header_sent && link_up;
  assign fill_take = (engine_state == ENGINE_FILL) && fill_header_sent && pop_valid && engine_go;
  assign fill_write_issue = fill_take && fill_beat[0];
  assign pop_ready = fill_header_sent && engine_go
                     && ((engine_state == ENGINE_FILL) || ((engine_state == ENGINE_CONFIRM) && !engine_fill && answer_seen));

  always_comb begin
    push_valid = 1'b0;
    push_header = 1'b0;
    push_data = '0;
    if (spill_push_header) begin
      push_valid = 1'b1;
      push_header = 1'b1;
      push_data[1:0] = CMD_SPILL;
      push_data[13:8] = engine_victim;
    end else if (fill_push_header && engine_fill) begin
      push_valid = 1'b1;
      push_header = 1'b1;
      push_data[1:0] = CMD_FILL;
      push_data[13:8] = engine_new;
    end else if (fill_push_header) begin
      push_valid = 1'b1;
      push_header = 1'b1;
      push_data[1:0] = CMD_SYNC;
    end else if (spill_push_lower) begin
      push_valid = 1'b1;
      push_data = read_data[127:0];
    end else if (spill_push_upper) begin
      push_valid = 1'b1;
      push_data = read_data[255:128];
    end
  end

  // Macro access, one a cycle
  always_comb begin
    access_enable = 1'b0;
    access_write = 1'b0;
    access_slot = engine_slot;
    access_word = 7'd0;
    access_data = {pop_data, lower_half};
    if (restore_read_issue) begin
      access_enable = 1'b1;
      access_word = restore_entry;
    end else if (checkpoint_write_issue) begin
      access_enable = 1'b1;
      access_write = 1'b1;
      access_word = checkpoint_entry;
      access_data = {lane_checkpoint_data, lower_half};
    end else if (spill_read_issue) begin
      access_enable = 1'b1;
      access_word = spill_word;
    end else if (fill_write_issue) begin
      access_enable = 1'b1;
      access_write = 1'b1;
      access_word = fill_beat[7:1];
    end
  end

  // Access register in front of the macros, so the address, enable and data
  // reach the macro pins from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= '0;
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        memory_enable[macro] <= access_enable && (access_slot[2:1] == 2'(macro));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_enable) begin
      memory_write <= access_write;
      memory_address <= {access_slot[0], access_word};
    end
    if (access_enable && access_write) begin
      memory_data <= access_data;
    end
    if (access_enable && !access_write) begin
      read_macro <= access_slot[2:1];
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_256x256 u_macro (
      .clk(clk),
      .enable(memory_enable[macro]),
      .write_enable(memory_write),
      .address(memory_address),
      .write_data(memory_data),
      .read_data(macro_read_data[macro])
    );
  end

  assign read_data = macro_read_data[read_macro];

  // Restore output register
  //
  // A restore read is decided, registered, then read, so its word is there two
  // cycles after the decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_valid <= 1'b0;
      read_stage <= 2'd0;
    end else begin
      read_stage <= {read_stage[0], restore_read_issue || spill_read_issue};
      if (restore_valid && restore_ready) begin
        restore_valid <= 1'b0;
      end else if (read_stage[1] && engine_state == ENGINE_TRANSFER) begin
        restore_valid <= 1'b1;
      end else if (engine_state == ENGINE_TRANSFER && engine_restore && !restore_header_sent) begin
        restore_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[1] && engine_state == ENGINE_TRANSFER) begin
      restore_data <= read_data;
    end else if (engine_state == ENGINE_TRANSFER && engine_restore && !restore_header_sent) begin
      restore_data <= {227'd0, new_history, new_position};
    end
  end

  assign restore_lane = engine_lane;

  // Lower halves of checkpoint and fill words
  always_ff @(posedge clk) begin
    if (checkpoint_lower_take) begin
      lower_half <= lane_checkpoint_data;
    end else if (fill_take && !fill_beat[0]) begin
      lower_half <= pop_data;
    end
  end

  // Switch engine
  assign switch_ready = (engine_state == ENGINE_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      switch_reply_valid <= 1'b0;
      switch_reply_restore <= 1'b0;
      spill_step <= SPILL_HEADER;
      spill_word <= 7'd0;
      fill_header_sent <= 1'b0;
      fill_beat <= 8'd0;
      restore_header_sent <= 1'b0;
      restore_read_count <= 8'd0;
      restore_sent_count <= 8'd0;
      checkpoint_header_taken <= 1'b0;
      checkpoint_lower_held <= 1'b0;
      checkpoint_written <= 8'd0;
      checkpoint_behind <= 1'b0;
      engine_lane <= 2'd0;
      engine_checkpoint <= 1'b0;
      engine_restore <= 1'b0;
      engine_fill <= 1'b0;
    end else begin
      switch_reply_valid <= 1'b0;

      // Transfer counters
      if (restore_valid && restore_ready) begin
        restore_sent_count <= restore_sent_count + 8'd1;
      end
      if (engine_state == ENGINE_TRANSFER && engine_restore && !restore_header_sent) begin
        restore_header_sent <= 1'b1;
      end
      if (restore_read_issue) begin
        restore_read_count <= restore_read_count + 8'd1;
      end
      if (checkpoint_header_take) begin
        checkpoint_header_taken <= 1'b1;
      end
      if (checkpoint_lower_take) begin
        checkpoint_lower_held <= 1'b1;
      end
      if (checkpoint_write_issue) begin
        checkpoint_lower_held <= 1'b0;
        checkpoint_written <= checkpoint_written + 8'd1;
      end

      // A read issue never comes with a write issue, and in a restore a word is
      // written only after its read, so the gap closes only on the last write
      if (restore_read_issue) begin
        checkpoint_behind <= 1'b1;
      end else if (checkpoint_write_issue) begin
        checkpoint_behind <= (restore_read_count != checkpoint_written + 8'd1);
      end

      case (engine_state)
        ENGINE_IDLE: begin
          if (switch_valid) begin
            engine_lane <= switch_lane;
            engine_new <= switch_new_tag;
            engine_old <= switch_old_tag;
            engine_old_valid <= switch_old_valid;
            engine_old_discard <= switch_old_discard;
            engine_fresh <= switch_new_fresh;
            engine_state <= ENGINE_DECIDE;
          end
        end

        // A lane still moving out an earlier stream has its move finished first
        ENGINE_DECIDE: begin
          if (engine_go && decide_now) begin
            logic restore;
            logic fill;
            logic checkpoint;
            restore = !engine_fresh && ((new_place == PLACE_SLOT)
                                        || (new_place == PLACE_MEMORY));
            fill = !engine_fresh && (new_place == PLACE_MEMORY);
            checkpoint = engine_old_valid && !engine_old_discard;
            engine_restore <= restore;
            engine_fill <= fill;
            engine_checkpoint <= checkpoint;
            engine_slot <= dir_slot[engine_new];
            first_entry <= dir_position[engine_new][11:5] + 7'd1;
            new_position <= dir_position[engine_new];
            new_history <= dir_history[engine_new];
            switch_reply_valid <= 1'b1;
            switch_reply_restore <= restore;
            restore_header_sent <= 1'b0;
            restore_read_count <= 8'd0;
            restore_sent_count <= 8'd0;
            checkpoint_header_taken <= 1'b0;
            checkpoint_lower_held <= 1'b0;
            checkpoint_written <= 8'd0;
            checkpoint_behind <= 1'b0;
            if (fill || (checkpoint && !restore)) begin
              engine_state <= ENGINE_CHOOSE;
            end else if (restore || checkpoint) begin
              engine_state <= ENGINE_TRANSFER;
            end else begin
              engine_state <= ENGINE_FINISH;
            end
          end
        end

        ENGINE_CHOOSE: begin
          if (engine_go && choose_now && choice_free_found) begin
            engine_slot <= choice_free_slot;
            if (engine_fill) begin
              fill_header_sent <= 1'b0;
              fill_beat <= 8'd0;
              engine_state <= ENGINE_FILL;
            end else begin
              engine_state <= ENGINE_TRANSFER;
            end
          end else if (engine_go && choose_now) begin
            engine_slot <= choice_victim_slot;
            engine_victim <= slot_owner[choice_victim_slot];
            spill_step <= SPILL_HEADER;
            spill_word <= 7'd0;
            engine_state <= ENGINE_SPILL;
          end
        end

        // A link that goes down cuts the command, which starts again from its header
        ENGINE_SPILL: begin
          if (!link_up) begin
            spill_step <= SPILL_HEADER;
            spill_word <= 7'd0;
          end else begin
            case (spill_step)
              SPILL_HEADER: begin
                if (push_ready) begin
                  spill_step <= SPILL_READ;
                end
              end
              SPILL_READ: begin
                spill_step <= SPILL_WAIT;
              end
              SPILL_WAIT: begin
                if (!read_stage[0]) begin
                  spill_step <= SPILL_LOWER;
                end
              end
              SPILL_LOWER: begin
                if (push_ready) begin
                  spill_step <= SPILL_UPPER;
                end
              end
              default: begin
                if (push_ready) begin
                  spill_word <= spill_word + 7'd1;
                  spill_step <= SPILL_READ;
                  if (spill_word == 7'd127) begin
                    fill_header_sent <= 1'b0;
                    engine_state <= ENGINE_CONFIRM;
                  end
                end
              end
            endcase
          end
        end

        // A fabric reset may lose a spill that chip memory has taken, so an
        // unconfirmed spill is sent again in full before its fill or sync.
        ENGINE_CONFIRM: begin
          if (!link_up) begin
            spill_step <= SPILL_HEADER;
            spill_word <= 7'd0;
            engine_state <= ENGINE_SPILL;
          end else begin
            if (fill_push_header && push_ready) begin
              fill_header_sent <= 1'b1;
            end
            if (engine_go && spill_confirm) begin
              fill_beat <= 8'd0;
              if (engine_fill) begin
                engine_state <= ENGINE_FILL;
              end else begin
                engine_state <= ENGINE_TRANSFER;
              end
            end
          end
        end

        ENGINE_FILL: begin
          if (!link_up) begin
            fill_header_sent <= 1'b0;
            fill_beat <= 8'd0;
          end else begin
            if (fill_push_header && push_ready) begin
              fill_header_sent <= 1'b1;
            end
            if (fill_take) begin
              fill_beat <= fill_beat + 8'd1;
            end
            if (fill_done) begin
              engine_state <= ENGINE_TRANSFER;
            end
          end
        end

        ENGINE_TRANSFER: begin
          if (transfer_done) begin
            engine_state <= ENGINE_FINISH;
          end
        end

        ENGINE_FINISH: begin
          if (engine_go) begin
            engine_state <= ENGINE_IDLE;
          end
        end

        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Directory and slot table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_place <= {STREAMS{PLACE_NONE}};
      slot_state <= {SLOTS{SLOT_FREE}};
      move_valid <= '0;
      for (int row = 0; row < SLOTS; row++) begin
        for (int column = 0; column < SLOTS; column++) begin
          slot_older[row][column] <= (row < column);
        end
      end
    end else begin
      // End tokens that leave count down every move
      for (int lane = 0; lane < 4; lane++) begin
        if (move_valid[lane] && end_token_left[lane] && move_ends[lane] != 8'd0) begin
          move_ends[lane] <= move_ends[lane] - 8'd1;
        end
      end

      if (mark_op) begin
        // STREAM_RESET: a stored context goes at once, a moving one is marked
        case (dir_place[mark_tag])
          PLACE_SLOT: begin
            slot_state[dir_slot[mark_tag]] <= SLOT_FREE;
            dir_place[mark_tag] <= PLACE_NONE;
          end
          PLACE_MEMORY: begin
            dir_place[mark_tag] <= PLACE_NONE;
          end
          PLACE_MOVING: begin
            if (mark_lane_found) begin
              move_marked[mark_lane_index] <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end else if (engine_op) begin
        case (engine_state)
          ENGINE_DECIDE: begin
            if (decide_now) begin
              if (engine_old_valid) begin
                dir_place[engine_old] <= PLACE_MOVING;
                move_valid[engine_lane] <= 1'b1;
                move_tag[engine_lane] <= engine_old;
                move_checkpoint[engine_lane] <= !engine_old_discard;
                move_written[engine_lane] <= engine_old_discard;
                move_marked[engine_lane] <= 1'b0;
                move_slot[engine_lane] <= dir_slot[engine_new];
                move_ends[engine_lane] <= ends_next[engine_lane];
              end
              if (new_place == PLACE_SLOT) begin
                if (engine_fresh) begin
                  slot_state[dir_slot[engine_new]] <= SLOT_FREE;
                end else begin
                  slot_state[dir_slot[engine_new]] <= SLOT_BUSY;
                end
              end
              if (engine_fresh || new_place != PLACE_MEMORY) begin
                dir_place[engine_new] <= PLACE_LANE;
              end
            end
          end

          ENGINE_CHOOSE: begin
            if (choice_free_found) begin
              slot_state[choice_free_slot] <= SLOT_BUSY;
              move_slot[engine_lane] <= choice_free_slot;
              if (engine_fill) begin
                dir_place[engine_new] <= PLACE_FILLING;
                dir_slot[engine_new] <= choice_free_slot;
              end
            end else begin
              slot_state[choice_victim_slot] <= SLOT_BUSY;
              move_slot[engine_lane] <= choice_victim_slot;
              dir_place[slot_owner[choice_victim_slot]] <= PLACE_SPILLING;
            end
          end

          ENGINE_CONFIRM: begin
            if (spill_confirm) begin
              dir_place[engine_victim] <= PLACE_MEMORY;
              if (engine_fill) begin
                dir_place[engine_new] <= PLACE_FILLING;
                dir_slot[engine_new] <= engine_slot;
              end
            end
          end

          ENGINE_FILL: begin
            if (fill_done) begin
              dir_place[engine_new] <= PLACE_LANE;
            end
          end

          ENGINE_FINISH: begin
            if (engine_checkpoint) begin
              move_written[engine_lane] <= 1'b1;
            end else if (engine_restore) begin
              slot_state[engine_slot] <= SLOT_FREE;
            end
          end

          default: begin
          end
        endcase
      end else if (move_end_any) begin
        // A move ends: the slot takes the stream, or goes free after a mark
        for (int lane = 0; lane < 4; lane++) begin
          if (move_end_op[lane]) begin
            move_valid[lane] <= 1'b0;
            if (move_checkpoint[lane] && !move_marked[lane]) begin
              dir_place[move_tag[lane]] <= PLACE_SLOT;
              dir_slot[move_tag[lane]] <= move_slot[lane];
              slot_state[move_slot[lane]] <= SLOT_IDLE;
              slot_owner[move_slot[lane]] <= move_tag[lane];
              for (int other = 0; other < SLOTS; other++) begin
                if (3'(other) != move_slot[lane]) begin
                  slot_older[move_slot[lane]][other] <= 1'b0;
                  slot_older[other][move_slot[lane]] <= 1'b1;
                end
              end
            end else begin
              dir_place[move_tag[lane]] <= PLACE_NONE;
              if (move_checkpoint[lane]) begin
                slot_state[move_slot[lane]] <= SLOT_FREE;
              end
            end
          end
        end
      end

      // Position and history of the stream that a checkpoint header names
      if (checkpoint_header_take) begin
        dir_position[engine_old] <= lane_checkpoint_data[15:0];
        dir_history[engine_old] <= lane_checkpoint_data[28:16];
      end
    end
  end

  assign moving_valid = move_valid;
  assign moving_tag = move_tag;

endmodule
