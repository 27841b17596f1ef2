// Ingress parser: beat decode, configuration registers, lane placement and the byte feed
//
// We keep one registered ready bit per lane and one for a waiting segment start, so a
// beat is taken in the cycle it is offered and in_ready is only a compare with in_tag.
// A data beat that opens a segment waits at the port while the start controller places
// its stream, and an OPEN_SEGMENT write starts the same placement from the in_ register
// while the port goes on. Staged beats are cut into one byte a cycle, so byte q reaches
// the lane through the column register at exactly due(q) + 4.
module ingress_parser
  import match_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [63:0]          in_data,
  input  logic [5:0]           in_tag,
  input  logic [3:0]           in_bytes,
  input  logic                 in_last,
  input  logic                 in_config,

  output logic [3:0]           feed_valid,
  input  logic [3:0]           feed_ready,
  output logic [3:0][1:0]      feed_kind,
  output logic [3:0][27:0]     feed_data,

  input  logic [3:0]           lane_idle,
  input  logic [3:0]           lane_blocked,
  input  logic [3:0]           lane_start_taken,
  output logic [3:0]           segment_end,

  output logic                 switch_valid,
  input  logic                 switch_ready,
  output logic [1:0]           switch_lane,
  output logic [5:0]           switch_new_tag,
  output logic                 switch_new_fresh,
  output logic                 switch_old_valid,
  output logic [5:0]           switch_old_tag,
  output logic                 switch_old_discard,
  input  logic                 switch_reply_valid,
  input  logic                 switch_reply_restore,

  output logic                 mark_valid,
  output logic [5:0]           mark_tag,

  input  logic [3:0]           moving_valid,
  input  logic [3:0][5:0]      moving_tag
);

  typedef enum logic [2:0] {
    START_IDLE,
    START_FLUSH,
    START_SWITCH,
    START_REPLY,
    START_SEND,
    START_TAKEN,
    START_IDLE_LANE,
    START_GRANT
  } start_state_t;

  // Lane table
  logic [3:0]            lane_open;
  logic [3:0]            lane_held;
  logic [3:0][5:0]       lane_tag;
  logic [3:0][3:0]       lane_older;

  // Configuration
  logic [5:0]            max_length;
  logic [12:0]           max_distance;
  logic [63:0]           reset_mark;

  // Port
  logic                  config_ready;
  logic                  port_open;
  logic [3:0]            lane_ready;
  logic                  start_ready;
  logic                  accept;
  logic                  accept_data;
  logic                  accept_start;
  logic                  beat_noop;
  logic                  beat_small;
  logic [3:0]            beat_hit;
  logic [1:0]            beat_lane;
  logic [3:0]            accept_open;
  logic [3:0]            accept_lane;
  logic [3:0]            in_reg_lane_hit;
  logic [3:0]            in_reg_hold;
  logic                  in_reg_held;
  logic                  in_reg_stays;
  logic                  write_closes;

  // in_ register
  logic                  in_reg_valid;
  logic                  in_reg_config;
  logic [5:0]            in_reg_tag;
  logic [3:0]            in_reg_bytes;
  logic                  in_reg_last;
  logic [63:0]           in_reg_data;
  logic [1:0]            in_reg_lane;

  // Staging: the beat being cut and the one behind it
  logic [3:0]            cut_valid;
  logic [3:0][63:0]      cut_data;
  logic [3:0][3:0]       cut_left;
  logic [3:0]            cut_last;
  logic [3:0]            next_valid;
  logic [3:0][63:0]      next_data;
  logic [3:0][3:0]       next_bytes;
  logic [3:0]            next_last;
  logic [3:0][1:0]       pending;
  logic [3:0]            stage_push;
  logic [3:0]            cut_final;
  logic [3:0]            cut_done;
  logic [3:0]            cut_load_next;
  logic [3:0]            cut_load_input;
  logic [3:0]            next_load;

  // Staging one cycle ahead, for the ready bits
  logic [3:0]            cut_valid_next;
  logic [3:0][3:0]       cut_left_next;
  logic [3:0]            next_valid_next;
  logic [3:0]            next_small_next;
  logic [3:0]            byte_valid_next;
  logic [3:0]            out_take_next;
  logic [3:0]            emit_next;
  logic [3:0]            done_next;
  logic [3:0]            cut_stays;
  logic [3:0]            done_after_idle;
  logic [3:0]            done_after_accept;
  logic [3:0][1:0]       staged_next;
  logic [3:0]            room_if_accept;
  logic [3:0]            room_if_idle;
  logic [3:0]            hold_if_accept;
  logic [3:0]            hold_if_idle;
  logic [3:0]            open_if_idle;
  logic [3:0]            hold_next;
  logic [3:0]            lane_ready_next;
  logic [3:0]            open_next;
  logic                  grant_next;
  logic                  lane_can_start;
  logic                  open_grant;

  // Backlog of each lane after back-pressure
  logic [3:0]            backlog;
  logic [3:0]            backlog_next;
  logic [3:0]            parser_holds;
  logic [3:0]            parser_held;
  logic [3:0]            lane_idle_before;
  logic [3:0]            caught_up;

  // Byte register, then the output register that drives the bus to the column
  logic [3:0]            byte_valid;
  logic [3:0][1:0]       byte_kind;
  logic [3:0][27:0]      byte_data;
  logic [3:0]            out_take;
  logic [3:0]            byte_take;
  logic [3:0]            cut_emit;
  logic [3:0]            command_load;
  logic [1:0]            command_kind;
  logic [27:0]           command_data;

  // Start controller
  start_state_t          start_state;
  logic [1:0]            start_lane;
  logic [5:0]            start_tag;
  logic                  start_checkpoint;
  logic                  start_restore;
  logic                  start_keep;
  logic                  start_fresh;
  logic                  start_open;
  logic [5:0]            start_max_length;
  logic [12:0]           start_max_distance;
  logic                  start_busy;
  logic                  open_write;
  logic                  reset_write;
  logic [3:0]            open_hit;
  logic                  open_noop;
  logic                  open_consume;
  logic                  reset_blocked;
  logic                  place_now;
  logic                  place_flush;
  logic [1:0]            place_lane;
  logic [5:0]            place_tag;
  logic                  peek_valid;
  logic                  peek_config;
  logic [5:0]            peek_tag;
  logic [3:0]            peek_bytes;
  logic                  peek_last;
  logic [3:0]            peek_open;
  logic [3:0]            held_hit;
  logic                  moving_hit;
  logic                  start_seen;
  logic [1:0]            free_lane;
  logic                  free_any;
  logic [1:0]            held_lane;
  logic [1:0]            oldest_lane;
  logic                  start_path_clear;
  logic [3:0]            lane_path_clear;
  logic [3:0]            held_marked;
  logic [3:0]            lane_open_ready;

  // Port
  //
  // in_ready compares in_tag with the four lane tags and the start tag, each qualified by
  // a registered ready bit, and ORs in the case of a beat that needs no lane (a
  // configuration beat, or one without bytes or in_last). config_ready and the reset gate
  // the bits ahead of the compare, which keeps both off the path from in_tag to the pin.
  assign beat_noop = (in_bytes == 4'd0) && !in_last;
  assign beat_small = (in_bytes <= 4'd1);
  assign port_open = config_ready && rst_n;
  assign lane_open_ready = lane_ready & {4{port_open}};
  assign in_ready = ((in_config || beat_noop) && port_open)
                    || (lane_open_ready[0] && (lane_tag[0] == in_tag))
                    || (lane_open_ready[1] && (lane_tag[1] == in_tag))
                    || (lane_open_ready[2] && (lane_tag[2] == in_tag))
                    || (lane_open_ready[3] && (lane_tag[3] == in_tag))
                    || (start_ready && port_open && (start_tag == in_tag));

  // Acceptance, from the same lane and start bits as in_ready
  always_comb begin
    beat_lane = start_lane;
    for (int lane = 0; lane < 4; lane++) begin
      beat_hit[lane] = lane_open[lane] && (lane_tag[lane] == in_tag);
      if (beat_hit[lane]) begin
        beat_lane = 2'(lane);
      end
      accept_open[lane] = in_valid && port_open && !in_config && !beat_noop && lane_ready[lane]
                          && (lane_tag[lane] == in_tag);
    end
    accept_start = in_valid && port_open && !in_config && !beat_noop && start_ready && (start_tag == in_tag);
    for (int lane = 0; lane < 4; lane++) begin
      accept_lane[lane] = accept_open[lane] || (accept_start && (start_lane == 2'(lane)));
    end
  end

  assign accept_data = |accept_lane;
  assign accept = accept_data || (in_valid && port_open && (in_config || beat_noop));

  // in_ register
  //
  // A beat stays here while its lane's staging is full, which happens only when the
  // lane stops taking bytes just after the beat was taken. in_reg_hold is formed a
  // cycle ahead from the exact next state of the staging, so it is a flop here, and
  // config_ready is low while it is set.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_reg_lane_hit[lane] = in_reg_valid && !in_reg_config && (in_reg_lane == 2'(lane));
    end
  end

  assign in_reg_held = (|in_reg_hold) || in_reg_stays;

  // Writes that go through the start controller
  //
  // OPEN_SEGMENT and STREAM_RESET close the port for the cycle after they are taken,
  // so the controller decides on them before the next beat is taken. A write that has
  // to wait stays here with the port closed. STREAM_RESET waits while a switch is
  // being agreed with the store, so the store never sees a mark between the request
  // and its reply, and a reset of the stream that loses the lane finds it moving.
  assign open_write = in_reg_valid && in_reg_config && (in_reg_data[7:0] == CFG_OPEN_SEGMENT);
  assign reset_write = in_reg_valid && in_reg_config && (in_reg_data[7:0] == CFG_STREAM_RESET);
  assign write_closes = in_valid && port_open && in_config
                        && ((in_data[7:0] == CFG_STREAM_RESET) || (in_data[7:0] == CFG_OPEN_SEGMENT));
  assign start_busy = (start_state != START_IDLE);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      open_hit[lane] = lane_open[lane] && (lane_tag[lane] == in_reg_tag);
    end
  end

  // A stream whose segment is open, or is being placed, ignores OPEN_SEGMENT
  assign open_noop = open_write && ((|open_hit) || (start_busy && (start_tag == in_reg_tag)));
  assign open_consume = open_noop || (open_write && place_now);
  assign reset_blocked = reset_write && ((start_state == START_FLUSH) || (start_state == START_SWITCH)
                                         || (start_state == START_REPLY));
  assign in_reg_stays = (open_write && !open_consume) || reset_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_reg_valid <= 1'b0;
    end else if (!in_reg_held) begin
      in_reg_valid <= accept && (!beat_noop || in_config);
    end
  end

  // The fields load in every cycle without a held beat and matter only after a
  // transfer, which keeps in_valid off their enables
  always_ff @(posedge clk) begin
    if (!in_reg_held) begin
      in_reg_config <= in_config;
      in_reg_tag <= in_tag;
      in_reg_bytes <= (in_bytes > 4'd8) ? 4'd8 : in_bytes;
      in_reg_last <= in_last;
      in_reg_data <= in_data;
      in_reg_lane <= beat_lane;
    end
  end

  // Configuration writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_length <= 6'(MAX_MATCH);
      max_distance <= 13'(WINDOW_BYTES);
    end else if (in_reg_valid && in_reg_config) begin
      if (in_reg_data[7:0] == CFG_MAX_LENGTH) begin
        if (in_reg_data[63:32] < 32'(MIN_MATCH)) begin
          max_length <= 6'(MIN_MATCH);
        end else if (in_reg_data[63:32] > 32'(MAX_MATCH)) begin
          max_length <= 6'(MAX_MATCH);
        end else begin
          max_length <= in_reg_data[37:32];
        end
      end
      if (in_reg_data[7:0] == CFG_MAX_DISTANCE) begin
        if (in_reg_data[63:32] == 32'd0) begin
          max_distance <= 13'd1;
        end else if (in_reg_data[63:32] > 32'(WINDOW_BYTES)) begin
          max_distance <= 13'(WINDOW_BYTES);
        end else begin
          max_distance <= in_reg_data[44:32];
        end
      end
    end
  end

  // STREAM_RESET goes to the store too, which drops a stored context at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= reset_write && !reset_blocked;
    end
  end

  always_ff @(posedge clk) begin
    mark_tag <= in_reg_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= '0;
    end else begin
      if (place_now) begin
        reset_mark[place_tag] <= 1'b0;
      end
      if (reset_write && !reset_blocked) begin
        reset_mark[in_reg_tag] <= 1'b1;
      end
    end
  end

  // Staging
  //
  // The cut register shifts its data down a byte at a time, so the byte on its way
  // out is always bits 7:0. A beat goes straight into the cut register when that is
  // empty or giving out its last byte, else it waits in the next register.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      stage_push[lane] = in_reg_lane_hit[lane] && !in_reg_hold[lane];
      cut_final[lane] = (cut_left[lane] <= 4'd1);
      cut_done[lane] = cut_emit[lane] && cut_final[lane];
      cut_load_next[lane] = (!cut_valid[lane] || cut_done[lane]) && next_valid[lane];
      cut_load_input[lane] = (!cut_valid[lane] || cut_done[lane]) && !next_valid[lane] && stage_push[lane];
      next_load[lane] = stage_push[lane] && !cut_load_input[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid <= '0;
      next_valid <= '0;
      pending <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (cut_load_next[lane] || cut_load_input[lane]) begin
          cut_valid[lane] <= 1'b1;
        end else if (cut_done[lane]) begin
          cut_valid[lane] <= 1'b0;
        end
        if (next_load[lane]) begin
          next_valid[lane] <= 1'b1;
        end else if (cut_load_next[lane]) begin
          next_valid[lane] <= 1'b0;
        end
        pending[lane] <= pending[lane] + 2'(stage_push[lane]) - 2'(cut_done[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (cut_load_next[lane]) begin
        cut_data[lane] <= next_data[lane];
        cut_left[lane] <= next_bytes[lane];
        cut_last[lane] <= next_last[lane];
      end else if (cut_load_input[lane]) begin
        cut_data[lane] <= in_reg_data;
        cut_left[lane] <= in_reg_bytes;
        cut_last[lane] <= in_reg_last;
      end else if (cut_emit[lane]) begin
        cut_data[lane] <= {8'd0, cut_data[lane][63:8]};
        cut_left[lane] <= cut_left[lane] - 4'd1;
      end
      if (next_load[lane]) begin
        next_data[lane] <= in_reg_data;
        next_bytes[lane] <= in_reg_bytes;
        next_last[lane] <= in_reg_last;
      end
    end
  end

  // Byte register
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      byte_take[lane] = !byte_valid[lane] || out_take[lane];
      cut_emit[lane] = byte_take[lane] && cut_valid[lane] && !command_load[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (byte_take[lane]) begin
          byte_valid[lane] <= command_load[lane] || cut_valid[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (command_load[lane]) begin
        byte_kind[lane] <= command_kind;
        byte_data[lane] <= command_data;
      end else if (cut_emit[lane]) begin
        // A beat without bytes ends its segment with a flush item whose data is 0,
        // since the lane reads bit 0 of a flush as an internal flush and every
        // byte lane of such a beat is above in_bytes
        if (cut_left[lane] == 4'd0) begin
          byte_kind[lane] <= FEED_FLUSH;
          byte_data[lane] <= '0;
        end else if (cut_last[lane] && cut_final[lane]) begin
          byte_kind[lane] <= FEED_LAST;
          byte_data[lane] <= {20'd0, cut_data[lane][7:0]};
        end else begin
          byte_kind[lane] <= FEED_BYTE;
          byte_data[lane] <= {20'd0, cut_data[lane][7:0]};
        end
      end
    end
  end

  // Output register
  //
  // The column's ready arrives from far away, so it only moves this stage's read
  // pointer, and the cut logic sees a local flop.
  for (genvar lane = 0; lane < 4; lane++) begin : g_output
    pipe_stage #(
      .WIDTH(30)
    ) u_out_reg (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(byte_valid[lane]),
      .in_ready(out_take[lane]),
      .in_data({byte_kind[lane], byte_data[lane]}),
      .out_valid(feed_valid[lane]),
      .out_ready(feed_ready[lane]),
      .out_data({feed_kind[lane], feed_data[lane]})
    );
  end

  // Room in each lane
  //
  // The ready bits for cycle k + 1 are formed in cycle k from the staging as it will be
  // in cycle k + 1, which is known exactly, and from the beat taken at the coming edge.
  // A beat taken in cycle k + 1 is staged in cycle k + 2, so a lane has room when at
  // most one of its beats still holds bytes after cycle k + 1. For cycle k + 1 itself
  // we assume the cut register gives out a byte, which holds unless the lane stops
  // taking bytes. If it does not, the beat waits in the in_ register.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      // Staging and byte path in cycle k + 1
      cut_valid_next[lane] = cut_load_next[lane] || cut_load_input[lane]
                             || (cut_valid[lane] && !cut_done[lane]);
      if (cut_load_next[lane]) begin
        cut_left_next[lane] = next_bytes[lane];
      end else if (cut_load_input[lane]) begin
        cut_left_next[lane] = in_reg_bytes;
      end else begin
        cut_left_next[lane] = cut_left[lane] - 4'(cut_emit[lane]);
      end
      next_valid_next[lane] = next_load[lane] || (next_valid[lane] && !cut_load_next[lane]);
      next_small_next[lane] = next_load[lane] ? (in_reg_bytes <= 4'd1) : (next_bytes[lane] <= 4'd1);
      byte_valid_next[lane] = byte_take[lane] ? (command_load[lane] || cut_valid[lane]) : byte_valid[lane];
      out_take_next[lane] = out_take[lane] ? !(feed_valid[lane] && byte_valid[lane] && !feed_ready[lane])
                                           : feed_ready[lane];
      emit_next[lane] = cut_valid_next[lane] && (!byte_valid_next[lane] || out_take_next[lane]);
      done_next[lane] = emit_next[lane] && (cut_left_next[lane] <= 4'd1);
      staged_next[lane] = pending[lane] + 2'(stage_push[lane]) - 2'(cut_done[lane]);

      // Beats that finish in cycle k + 2, assuming the cut register moves on
      cut_stays[lane] = cut_valid_next[lane] && !done_next[lane];
      if (cut_stays[lane]) begin
        done_after_idle[lane] = (cut_left_next[lane] - 4'(emit_next[lane])) <= 4'd1;
        done_after_accept[lane] = done_after_idle[lane];
      end else if (next_valid_next[lane]) begin
        done_after_idle[lane] = next_small_next[lane];
        done_after_accept[lane] = next_small_next[lane];
      end else begin
        done_after_idle[lane] = in_reg_hold[lane] && (in_reg_bytes <= 4'd1);
        done_after_accept[lane] = beat_small;
      end

      // Room and hold with and without a beat taken for the lane
      room_if_idle[lane] = (3'(staged_next[lane]) + 3'(in_reg_hold[lane]))
                           <= (3'd1 + 3'(done_next[lane]) + 3'(done_after_idle[lane]));
      room_if_accept[lane] = (3'(staged_next[lane]) + 3'd1)
                             <= (3'd1 + 3'(done_next[lane]) + 3'(done_after_accept[lane]));
      hold_if_idle[lane] = in_reg_hold[lane] && next_valid_next[lane] && cut_valid_next[lane]
                           && !done_next[lane];
      hold_if_accept[lane] = next_valid_next[lane] && cut_valid_next[lane] && !done_next[lane];
      open_if_idle[lane] = (lane_open[lane] && !(place_flush && (place_lane == 2'(lane))))
                           || (open_grant && (start_lane == 2'(lane)));
    end
  end

  // Backlog
  //
  // A lane that reports an overdue position (feed_ready low while its segment is open)
  // has its ready bit cleared until the parser and the column hold none of its bytes
  // and the column has seen the lane ready with an empty bus for two cycles. The lane
  // reports ready with an empty bus only once nothing is overdue, and the first of the
  // two cycles can still be the one after its last byte was taken.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      parser_holds[lane] = in_reg_lane_hit[lane] || cut_valid[lane] || next_valid[lane] || byte_valid[lane]
                           || feed_valid[lane];
      caught_up[lane] = !parser_holds[lane] && !parser_held[lane] && lane_idle[lane] && lane_idle_before[lane];
      backlog_next[lane] = (lane_open[lane] && lane_blocked[lane]) || (backlog[lane] && !caught_up[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
      parser_held <= '0;
      lane_idle_before <= '0;
    end else begin
      backlog <= backlog_next;
      parser_held <= parser_holds;
      lane_idle_before <= lane_idle;
    end
  end

  // Port beat last
  //
  // Only the choice between the two sets of lane figures waits for the acceptance,
  // which depends on in_tag.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (accept_lane[lane]) begin
        open_next[lane] = !in_last;
        lane_ready_next[lane] = !in_last && room_if_accept[lane] && !backlog_next[lane];
        hold_next[lane] = hold_if_accept[lane];
      end else begin
        open_next[lane] = open_if_idle[lane];
        lane_ready_next[lane] = open_if_idle[lane] && room_if_idle[lane] && !backlog_next[lane];
        hold_next[lane] = hold_if_idle[lane];
      end
    end
  end

  assign open_grant = (start_state == START_IDLE_LANE) && lane_can_start && start_open;
  assign grant_next = ((start_state == START_IDLE_LANE) && lane_can_start && !start_open)
                      || ((start_state == START_GRANT) && !accept_start);

  // config_ready is low while the in_ register holds a beat that waits, and for a cycle
  // after an OPEN_SEGMENT or STREAM_RESET write. It resets high, so a configuration beat
  // offered during reset is taken in the first cycle after the synchronized release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= '0;
      start_ready <= 1'b0;
      config_ready <= 1'b1;
      in_reg_hold <= '0;
      lane_open <= '0;
    end else begin
      lane_ready <= lane_ready_next;
      start_ready <= grant_next;
      config_ready <= !(|hold_next) && !write_closes && !in_reg_stays;
      in_reg_hold <= hold_next;
      lane_open <= open_next;
    end
  end

  // Segment ends for the store's end token count
  //
  // They are counted when the beat with in_last leaves the in_ register or a flush
  // is issued, so a lane is never switched before the store has counted its last
  // segment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_end <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        segment_end[lane] <= (stage_push[lane] && in_reg_last)
                             || (command_load[lane] && (command_kind == FEED_FLUSH));
      end
    end
  end

  // Least recently fed lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          lane_older[row][column] <= (row < column);
        end
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (stage_push[lane] || (place_now && open_write && (place_lane == 2'(lane)))) begin
          for (int other = 0; other < 4; other++) begin
            if (other != lane) begin
              lane_older[lane][other] <= 1'b0;
              lane_older[other][lane] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Beat waiting at the port, as the start controller sees it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_valid <= 1'b0;
    end else begin
      peek_valid <= in_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    peek_config <= in_config;
    peek_tag <= in_tag;
    peek_bytes <= in_bytes;
    peek_last <= in_last;
  end

  // Placement, for an OPEN_SEGMENT write in the in_ register or a data beat at the port
  assign place_tag = open_write ? in_reg_tag : peek_tag;

  always_comb begin
    moving_hit = 1'b0;
    free_any = 1'b0;
    free_lane = 2'd0;
    held_lane = 2'd0;
    oldest_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      peek_open[lane] = lane_open[lane] && (lane_tag[lane] == peek_tag);
      held_hit[lane] = !lane_open[lane] && lane_held[lane] && (lane_tag[lane] == place_tag);
      if (held_hit[lane]) begin
        held_lane = 2'(lane);
      end
      if (!lane_open[lane]) begin
        free_any = 1'b1;
        free_lane = 2'(lane);
      end
      if (moving_valid[lane] && (moving_tag[lane] == place_tag)) begin
        moving_hit = 1'b1;
      end
      if (lane_older[lane] == (4'b1111 & ~(4'b0001 << lane))) begin
        oldest_lane = 2'(lane);
      end
    end
  end

  assign start_seen = peek_valid && !peek_config && !((peek_bytes == 4'd0) && !peek_last)
                      && !(|peek_open);

  // A data beat is placed only with the in_ register empty, so every write taken before
  // it has acted. A stream that is moving out of a lane waits here (rule 1).
  assign place_now = (start_state == START_IDLE) && !moving_hit
                     && ((open_write && !open_noop) || (start_seen && !in_reg_valid));
  assign place_flush = place_now && !(|held_hit) && !free_any;
  assign place_lane = (|held_hit) ? held_lane : (free_any ? free_lane : oldest_lane);

  // A start or flush item goes out once everything taken for the lane is cut. Each
  // lane's condition is formed apart and only then selected, which keeps the start
  // lane's multiplexer off the cut register's enables.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_path_clear[lane] = !in_reg_lane_hit[lane] && (pending[lane] == 2'd0) && byte_take[lane];
    end
  end

  assign start_path_clear = lane_path_clear[start_lane];

  // The lane can take bytes at once when it is idle with nothing in flight for it
  assign lane_can_start = lane_idle[start_lane] && !byte_valid[start_lane] && !feed_valid[start_lane]
                          && out_take[start_lane];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      command_load[lane] = ((start_state == START_FLUSH) || (start_state == START_SEND))
                           && (start_lane == 2'(lane)) && lane_path_clear[lane];
    end
    command_kind = FEED_FLUSH;
    command_data = '0;
    if (start_state == START_SEND) begin
      command_kind = FEED_START;
      command_data[5:0] = start_tag;
      command_data[6] = start_checkpoint;
      command_data[7] = start_restore;
      command_data[8] = start_keep;
      command_data[14:9] = start_max_length;
      command_data[27:15] = start_max_distance;
    end else begin
      command_data[0] = 1'b1;
    end
  end

  // Mark of each lane's stream, a cycle behind, which is early enough because no
  // STREAM_RESET acts between the placement decision and the store's reply
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      held_marked[lane] <= reset_mark[lane_tag[lane]];
    end
  end

  // Start controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_state <= START_IDLE;
      lane_held <= '0;
      start_lane <= 2'd0;
      start_tag <= 6'd0;
      start_checkpoint <= 1'b0;
      start_restore <= 1'b0;
      start_keep <= 1'b0;
      start_fresh <= 1'b0;
      start_open <= 1'b0;
      start_max_length <= 6'(MAX_MATCH);
      start_max_distance <= 13'(WINDOW_BYTES);
    end else begin
      case (start_state)
        // Settings and the mark are taken here, so writes after the decision apply
        // from the stream's next segment
        START_IDLE: begin
          if (place_now) begin
            start_tag <= place_tag;
            start_lane <= place_lane;
            start_open <= open_write;
            start_fresh <= reset_mark[place_tag];
            start_keep <= 1'b0;
            start_max_length <= max_length;
            start_max_distance <= max_distance;
            if (|held_hit) begin
              start_checkpoint <= 1'b0;
              start_restore <= 1'b0;
              start_keep <= !reset_mark[place_tag];
              start_state <= START_SEND;
            end else if (free_any) begin
              start_state <= START_SWITCH;
            end else begin
              start_state <= START_FLUSH;
            end
          end
        end

        START_FLUSH: begin
          if (start_path_clear) begin
            start_state <= START_SWITCH;
          end
        end

        START_SWITCH: begin
          start_checkpoint <= lane_held[start_lane] && !held_marked[start_lane];
          if (switch_ready) begin
            start_state <= START_REPLY;
          end
        end

        START_REPLY: begin
          if (switch_reply_valid) begin
            start_restore <= switch_reply_restore;
            start_state <= START_SEND;
          end
        end

        START_SEND: begin
          if (start_path_clear) begin
            lane_tag[start_lane] <= start_tag;
            lane_held[start_lane] <= 1'b1;
            start_state <= START_TAKEN;
          end
        end

        START_TAKEN: begin
          if (lane_start_taken[start_lane]) begin
            start_state <= START_IDLE_LANE;
          end
        end

        // An OPEN_SEGMENT placement ends by opening the lane's segment, and a data beat's
        // by granting the waiting beat
        START_IDLE_LANE: begin
          if (lane_can_start && start_open) begin
            start_state <= START_IDLE;
          end else if (lane_can_start) begin
            start_state <= START_GRANT;
          end
        end

        START_GRANT: begin
          if (accept_start) begin
            start_state <= START_IDLE;
          end
        end

        default: begin
          start_state <= START_IDLE;
        end
      endcase
    end
  end

  // Switch request to the store
  assign switch_valid = (start_state == START_SWITCH);
  assign switch_lane = start_lane;
  assign switch_new_tag = start_tag;
  assign switch_new_fresh = start_fresh;
  assign switch_old_valid = lane_held[start_lane];
  assign switch_old_tag = lane_tag[start_lane];
  assign switch_old_discard = held_marked[start_lane];

endmodule
