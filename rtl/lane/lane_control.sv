// Lane control: start items, checkpoint and restore of the window
//
// A start item is taken once the previous segment has drained. The lane then
// sends the held stream's checkpoint and loads the new stream's window, one slot
// word at a time in ring order: copy 0 is read for the checkpoint beats of word e
// before restore word e is written into every copy and handed to the rehash
// unit. The partial word at the held stream's end is merged from the byte ring
// into its checkpoint word, and the restored stream's partial word is loaded
// back into the ring. The segment opens when the rehash has finished. Start
// items and restore words arrive through the pin registers a cycle after they are
// taken.
module lane_control
  import match_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              banks_ready,
  output logic              idle_next,
  input  logic              start_taken,
  input  logic [27:0]       start_fields,
  input  logic [15:0]       held_position,
  input  logic [12:0]       held_history,

  output logic              segment_begin,
  output logic [15:0]       begin_position,
  output logic [12:0]       begin_history,
  output logic [5:0]        tag,
  output logic [5:0]        max_length,
  output logic [12:0]       max_distance,
  output logic [11:0]       segment_drops,

  output logic              checkpoint_valid,
  input  logic              checkpoint_ready,
  output logic [127:0]      checkpoint_data,

  input  logic              restore_valid,
  output logic              restore_ready,
  input  logic [255:0]      restore_data,

  output logic              control_active,
  output logic [3:0]        control_enable,
  output logic              control_write,
  output logic [7:0]        control_row,
  output logic [63:0]       control_even_data,
  output logic [63:0]       control_odd_data,
  input  logic [63:0]       copy_even_data,
  input  logic [63:0]       copy_odd_data,
  output logic [2:0]        ring_word,
  input  logic [63:0]       ring_data,

  output logic              load_valid,
  output logic [2:0]        load_word,
  output logic [63:0]       load_data,

  output logic              rehash_start,
  output logic [15:0]       rehash_position,
  output logic [12:0]       rehash_history,
  output logic              rehash_word_valid,
  output logic [255:0]      rehash_word,
  input  logic              rehash_busy,
  input  logic [11:0]       rehash_drops
);

  typedef enum logic [3:0] {
    CLEARING,
    IDLE,
    CHECKPOINT_HEADER,
    RESTORE_HEADER,
    CHECKPOINT_READ,
    CHECKPOINT_CAPTURE,
    CHECKPOINT_SEND,
    RESTORE_WAIT,
    RESTORE_WRITE,
    REHASH_WAIT,
    BEGIN
  } state_t;

  state_t state;
  state_t state_next;
  logic [3:0]  pace_next;
  logic        restore_ready_next;
  logic        restore_open;
  logic        checkpoint_offer;
  logic        do_checkpoint;
  logic        do_restore;
  logic        do_keep;
  logic [5:0]  next_tag;
  logic [5:0]  next_max_length;
  logic [12:0] next_max_distance;
  logic [15:0] restored_position;
  logic [12:0] restored_history;
  logic [6:0]  first_entry;
  logic [6:0]  word_count;
  logic [6:0]  entry;
  logic        half;
  logic [3:0]  pace;
  logic        restore_take;
  logic        header_take;
  logic        restore_take_port;
  logic        word_valid;
  logic        word_clk;
  logic [255:0] word;

  assign entry = first_entry + word_count;
  assign header_take = (state == RESTORE_HEADER) && word_valid;
  assign restore_take = (state == RESTORE_WAIT) && word_valid && (pace == 4'd0);
  assign checkpoint_valid = checkpoint_offer;
  assign restore_ready = restore_open;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      CLEARING: begin
        if (banks_ready) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (start_taken) begin
          if (start_fields[6]) begin
            state_next = CHECKPOINT_HEADER;
          end else if (start_fields[7]) begin
            state_next = RESTORE_HEADER;
          end else begin
            state_next = BEGIN;
          end
        end
      end
      CHECKPOINT_HEADER: begin
        if (checkpoint_ready) begin
          state_next = do_restore ? RESTORE_HEADER : CHECKPOINT_READ;
        end
      end
      RESTORE_HEADER: begin
        if (word_valid) begin
          state_next = do_checkpoint ? CHECKPOINT_READ : RESTORE_WAIT;
        end
      end
      CHECKPOINT_READ: begin
        state_next = CHECKPOINT_CAPTURE;
      end
      CHECKPOINT_CAPTURE: begin
        state_next = CHECKPOINT_SEND;
      end
      CHECKPOINT_SEND: begin
        if (checkpoint_ready) begin
          if (!half) begin
            state_next = CHECKPOINT_READ;
          end else if (do_restore) begin
            state_next = RESTORE_WAIT;
          end else begin
            state_next = (word_count == 7'd127) ? BEGIN : CHECKPOINT_READ;
          end
        end
      end
      RESTORE_WAIT: begin
        if (restore_take) begin
          state_next = RESTORE_WRITE;
        end
      end
      RESTORE_WRITE: begin
        if (word_count == 7'd127) begin
          state_next = REHASH_WAIT;
        end else begin
          state_next = do_checkpoint ? CHECKPOINT_READ : RESTORE_WAIT;
        end
      end
      REHASH_WAIT: begin
        if (!rehash_busy && !rehash_start) begin
          state_next = BEGIN;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign pace_next = restore_take ? 4'd9 : ((pace != 4'd0) ? (pace - 4'd1) : 4'd0);
  assign idle_next = (state_next == IDLE);

  // Restore words are registered at the pin and handled in the next cycle, so
  // the ready is formed from the next state and opens one pace step early, which
  // keeps one word every 10 cycles. It drops for the cycle after a take, while
  // that word waits in the register.
  assign restore_ready_next = (state_next == RESTORE_HEADER) || ((state_next == RESTORE_WAIT) && (pace_next <= 4'd1));
  assign restore_take_port = restore_valid && restore_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_open <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      restore_open <= restore_ready_next && !restore_take_port;
      word_valid <= restore_take_port;
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(restore_take_port),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= restore_data;
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEARING;
      word_count <= '0;
      half <= 1'b0;
      pace <= '0;
      checkpoint_offer <= 1'b0;
    end else begin
      state <= state_next;
      pace <= pace_next;
      case (state)
        IDLE: begin
          word_count <= '0;
          half <= 1'b0;
          if (start_taken && start_fields[6]) begin
            checkpoint_offer <= 1'b1;
          end
        end
        CHECKPOINT_HEADER: begin
          if (checkpoint_ready) begin
            checkpoint_offer <= 1'b0;
          end
        end
        CHECKPOINT_CAPTURE: begin
          checkpoint_offer <= 1'b1;
        end
        CHECKPOINT_SEND: begin
          if (checkpoint_ready) begin
            checkpoint_offer <= 1'b0;
            half <= !half;
            if (half && !do_restore) begin
              word_count <= word_count + 7'd1;
            end
          end
        end
        RESTORE_WRITE: begin
          word_count <= word_count + 7'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // Start fields and the restore header
  always_ff @(posedge clk) begin
    if (start_taken) begin
      do_checkpoint <= start_fields[6];
      do_restore <= start_fields[7];
      do_keep <= start_fields[8];
      next_tag <= start_fields[5:0];
      next_max_length <= start_fields[14:9];
      next_max_distance <= start_fields[27:15];
      first_entry <= '0;
    end else if (header_take) begin
      restored_position <= word[15:0];
      restored_history <= word[28:16];
      first_entry <= word[11:5] + 7'd1;
    end
  end

  assign rehash_start = header_take;
  assign rehash_position = word[15:0];
  assign rehash_history = word[28:16];
  assign rehash_word = word;
  assign rehash_word_valid = restore_take;

  // Segment settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
      max_length <= 6'd32;
      max_distance <= 13'd4096;
      segment_drops <= '0;
    end else if (state == BEGIN) begin
      tag <= next_tag;
      max_length <= next_max_length;
      max_distance <= next_max_distance;
      segment_drops <= do_restore ? rehash_drops : 12'd0;
    end
  end

  assign segment_begin = (state == BEGIN);
  assign begin_position = do_restore ? restored_position : (do_keep ? held_position : 16'd0);
  assign begin_history = do_restore ? restored_history : (do_keep ? held_history : 13'd0);

  // Window access
  logic       checkpoint_step;
  logic [7:0] read_row;

  assign checkpoint_step = (state == CHECKPOINT_READ);
  assign read_row = {entry, half};
  assign control_active = (state != IDLE) && (state != CLEARING) && (state != BEGIN);
  assign control_enable = checkpoint_step ? 4'b0001 : ((restore_take || (state == RESTORE_WRITE)) ? 4'b1111 : 4'b0000);
  assign control_write = restore_take || (state == RESTORE_WRITE);
  assign control_row = (state == RESTORE_WRITE) ? {entry, 1'b1} : (restore_take ? {entry, 1'b0} : read_row);
  assign control_even_data = (state == RESTORE_WRITE) ? word[191:128] : word[63:0];
  assign control_odd_data = (state == RESTORE_WRITE) ? word[255:192] : word[127:64];

  // Partial word of the restored stream back into the ring
  assign load_valid = restore_take && (entry == restored_position[11:5]);
  assign load_word = restored_position[5:3];
  assign load_data = word[64*restored_position[4:3] +: 64];

  // Checkpoint beats, with the held stream's partial word merged from the ring
  logic [63:0] merged_even;
  logic [63:0] merged_odd;
  logic        partial_even;
  logic        partial_odd;

  assign ring_word = held_position[5:3];
  assign partial_even = ({entry, half, 1'b0} == held_position[11:3]);
  assign partial_odd = ({entry, half, 1'b1} == held_position[11:3]);

  always_comb begin
    merged_even = copy_even_data;
    merged_odd = copy_odd_data;
    for (int b = 0; b < 8; b++) begin
      if (3'(b) < held_position[2:0]) begin
        if (partial_even) begin
          merged_even[8*b +: 8] = ring_data[8*b +: 8];
        end
        if (partial_odd) begin
          merged_odd[8*b +: 8] = ring_data[8*b +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      checkpoint_data <= {64'd0, 29'd0, tag, held_history, held_position};
    end else if (state == CHECKPOINT_CAPTURE) begin
      checkpoint_data <= {merged_odd, merged_even};
    end
  end

endmodule
