// Passive monitor of the ingress and egress ports: decodes every stream's tokens against the bytes sent
module token_checker (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  input  logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [5:0]   in_tag,
  input  logic [3:0]   in_bytes,
  input  logic         in_last,
  input  logic         in_config,

  input  logic         out_valid,
  input  logic         out_ready,
  input  logic [127:0] out_data,

  input  int           link_commands,
  input  logic         link_busy
);

  localparam int STREAMS = 64;
  localparam int LANES = 4;
  localparam int RING = 8192;
  localparam int ENDS = 256;
  localparam int HELD_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 1 << 19;
  localparam int WINDOW = 4096;
  localparam int LATENCY_LIMIT = 64;
  localparam int PRINT_LIMIT = 20;
  localparam int DRAIN_CYCLES = 8;
  localparam int HOLD_MARGIN = 8;
  localparam int LATENCY_DESIGN = 48;
  localparam int ENTRY_DELAY = 23;
  localparam int ANNOUNCE_CYCLES = 1500;
  localparam int SWITCHES = 256;
  localparam int RATE_CYCLES = 1 << 16;
  localparam int BACKLOG_BEATS = 4096;

  // Byte ring per stream
  logic [7:0]  ring_byte    [STREAMS * RING];
  logic [31:0] ring_info    [STREAMS * RING];
  int          ring_arrival [STREAMS * RING];
  int          ring_accept  [STREAMS * RING];

  // Segment ends announced by in_last, per stream
  int          end_position [STREAMS * ENDS];
  logic [15:0] end_info     [STREAMS * ENDS];
  int          end_head     [STREAMS];
  int          end_tail     [STREAMS];

  // Port view per stream
  int   sent          [STREAMS];
  logic port_open     [STREAMS];
  logic pending_start [STREAMS];
  int   reset_epoch   [STREAMS];
  int   open_max_length   [STREAMS];
  int   open_max_distance [STREAMS];
  int   open_epoch        [STREAMS];

  // Segments opened ahead by OPEN_SEGMENT: the write, the first offer and the acceptance of the first data beat
  logic announced      [STREAMS];
  logic announce_ahead [STREAMS];
  logic announce_flip  [STREAMS];
  int   announce_entry [STREAMS];
  int   switch_stream   [SWITCHES];
  int   switch_position [SWITCHES];
  int   switch_from     [SWITCHES];
  int   switch_offer    [SWITCHES];
  int   switch_to       [SWITCHES];
  int   switch_lane     [SWITCHES];
  int   switch_count;
  int   ready_cycles;

  // Lane rate: bytes due in each cycle of the window, per lane
  int   rate_bytes [LANES][RATE_CYCLES];
  int   rate_from;
  int   rate_to;
  real  lane_rate [LANES];

  // Backlog after a stall, per watched stream
  logic backlog_watch [STREAMS];
  logic backlog_armed;
  int   backlog_stall;
  int   backlog_release;
  int   backlog_entry_end   [STREAMS];
  int   backlog_late        [STREAMS];
  int   backlog_late_after  [STREAMS];
  int   backlog_on_time     [STREAMS];
  int   backlog_beat_count  [STREAMS];
  int   backlog_beat_cycle  [STREAMS * BACKLOG_BEATS];
  int   backlog_end_cycles;
  int   backlog_port_cycles;

  // Entry is held at the latest this many cycles after out_ready falls, because by then the FIFO's free
  // entries cannot exceed the positions on their way to it
  int   backlog_hold_cycles;

  // Token view per stream
  int   decoded       [STREAMS];
  int   fresh_base    [STREAMS];
  int   segment_start [STREAMS];
  int   segment_lane  [STREAMS];
  int   segment_epoch [STREAMS];
  int   segment_max_length   [STREAMS];
  int   segment_max_distance [STREAMS];
  int   segment_bytes     [STREAMS];
  int   segment_first_due [STREAMS];
  int   segment_held_idle [STREAMS];
  int   due_previous      [STREAMS];

  int   lane_stream [LANES];

  // A variable bound keeps the simulator from unrolling the egress loop and its decoder four times
  int   lane_total = LANES;

  // Configuration registers as seen at the port
  int max_length;
  int max_distance;

  // Egress contention per lane
  logic contended     [LANES];
  logic had_contention [LANES];
  int   last_clear    [LANES];
  int   empty_run     [LANES];
  int   bytes_outstanding;

  // Entry held after a stall, until the lane's slot shows its FIFO empty
  logic hold_armed;
  logic hold_owed     [LANES];
  int   hold_cycle    [LANES];

  // Port held by segment-start beats
  int held_from [HELD_DEPTH];
  int held_to   [HELD_DEPTH];
  int held_count;
  int wait_cycles;
  int wait_start;
  int wait_link_commands;
  logic wait_link_seen;

  // Exact token lists
  logic [31:0] expect_token [EXPECT_DEPTH];
  int          expect_next  [EXPECT_DEPTH];
  int          expect_head  [STREAMS];
  int          expect_seen  [STREAMS];
  logic        exact_mode;

  // Watched segments of the directed runs
  localparam int WATCH_NONE = 0;
  localparam int WATCH_FRESH = 1;
  localparam int WATCH_HISTORY = 2;

  int   watch_kind          [STREAMS];
  int   watch_from          [STREAMS];
  logic watch_open          [STREAMS];
  int   watch_lane          [STREAMS];
  int   watch_open_cycle    [STREAMS];
  int   watch_reach         [STREAMS];
  int   watch_previous_end  [STREAMS];
  int   watch_previous_lane [STREAMS];
  int   watch_longest       [STREAMS];
  int   watch_longest_expect [STREAMS];
  int   unbroken            [STREAMS];
  int   watches_done;
  int   last_end_cycle      [STREAMS];
  int   last_end_lane       [STREAMS];
  logic [31:0] last_end_token [STREAMS];

  // Results
  int cycle;
  int error_count;
  int tokens_seen;
  int latency_count;
  int latency_max;
  int latency_min;
  int latency_after_contention;
  int latency_first;
  int latency_outliers;
  int rehash_drops;
  int restore_cycles;
  int port_held_cycles;
  int flush_count;
  int rate_segments;
  real lane_rate_min;
  int latency_expected;

  initial begin
    cycle = 0;
    for (int s = 0; s < STREAMS; s++) begin
      sent[s] = 0;
      reset_epoch[s] = 0;
      expect_head[s] = -1;
      expect_seen[s] = 0;
      watch_kind[s] = WATCH_NONE;
      watch_open[s] = 1'b0;
      watch_longest_expect[s] = 0;
      unbroken[s] = 0;
      backlog_watch[s] = 1'b0;
      announce_ahead[s] = 1'b0;
      announce_flip[s] = 1'b0;
      announce_entry[s] = -1;
      last_end_cycle[s] = -1;
      last_end_lane[s] = -1;
      last_end_token[s] = '0;
    end
    watches_done = 0;
    clear_all_streams();
    for (int lane = 0; lane < LANES; lane++) begin
      had_contention[lane] = 1'b0;
    end
    exact_mode = 1'b0;
    hold_armed = 1'b0;
    error_count = 0;
    tokens_seen = 0;
    latency_count = 0;
    latency_max = 0;
    latency_min = 0;
    latency_after_contention = 0;
    latency_first = 0;
    latency_outliers = 0;
    rehash_drops = 0;
    restore_cycles = 0;
    port_held_cycles = 0;
    flush_count = 0;
    rate_segments = 0;
    lane_rate_min = 0.0;
    held_count = 0;
    wait_start = 0;
    wait_link_commands = 0;
    latency_expected = 0;
    switch_count = 0;
    ready_cycles = ANNOUNCE_CYCLES;
    rate_from = -1;
    rate_to = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rate[lane] = 0.0;
      for (int c = 0; c < RATE_CYCLES; c++) begin
        rate_bytes[lane][c] = 0;
      end
    end
    backlog_armed = 1'b0;
    backlog_stall = -1;
    backlog_release = -1;
    backlog_end_cycles = 0;
    backlog_port_cycles = 0;
    backlog_hold_cycles = 64;
  end

  function automatic int ring_index(int stream, int position);
    return stream * RING + (position & (RING - 1));
  endfunction

  task automatic fail(string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Everything a core reset clears
  task automatic clear_all_streams();
    for (int s = 0; s < STREAMS; s++) begin
      decoded[s] = sent[s];
      fresh_base[s] = sent[s];
      segment_start[s] = sent[s];
      segment_lane[s] = -1;
      segment_epoch[s] = reset_epoch[s];
      end_head[s] = 0;
      end_tail[s] = 0;
      port_open[s] = 1'b0;
      pending_start[s] = 1'b0;
      segment_bytes[s] = 0;
      segment_held_idle[s] = 0;
      announced[s] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_stream[lane] = -1;
      contended[lane] = 1'b0;
      last_clear[lane] = cycle;
      hold_owed[lane] = 1'b0;
      empty_run[lane] = 0;
    end
    bytes_outstanding = 0;
    max_length = 32;
    max_distance = 4096;
    wait_cycles = 0;
    wait_link_seen = 1'b0;
  endtask

  // Expected tokens, linked per stream in file order
  task automatic load_expected(string path);
    int file;
    int tail [STREAMS];
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("missing expected tokens %s", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_token[i] = 32'hffffffff;
    end
    $readmemh(path, expect_token);
    for (int s = 0; s < STREAMS; s++) begin
      tail[s] = -1;
      expect_head[s] = -1;
      expect_seen[s] = 0;
    end
    count = 0;
    while (count < EXPECT_DEPTH && expect_token[count] !== 32'hffffffff) begin
      int stream;
      stream = int'(expect_token[count][29:24]);
      expect_next[count] = -1;
      if (tail[stream] < 0) begin
        expect_head[stream] = count;
      end else begin
        expect_next[tail[stream]] = count;
      end
      tail[stream] = count;
      count++;
    end
    if (count == EXPECT_DEPTH) begin
      fail($sformatf("%s has no ffffffff terminator within %0d tokens", path, EXPECT_DEPTH));
    end
    exact_mode = 1'b1;
    $display("NOTE %0d expected tokens from %s", count, path);
  endtask

  // Sum of held cycles inside [first, last]
  function automatic int held_overlap(int first, int last);
    int total;
    total = 0;
    for (int i = held_count - 1; i >= 0; i--) begin
      int low;
      int high;
      if (held_to[i] < first) begin
        break;
      end
      low = (held_from[i] > first) ? held_from[i] : first;
      high = (held_to[i] < last) ? held_to[i] : last;
      if (high >= low) begin
        total += high - low + 1;
      end
    end
    return total;
  endfunction

  // Ingress
  task automatic take_config();
    logic [31:0] value;
    value = in_data[63:32];
    case (in_data[7:0])
      8'h00: max_length = (value < 32'd3) ? 3 : ((value > 32'd32) ? 32 : int'(value));
      8'h01: max_distance = (value < 32'd1) ? 1 : ((value > 32'd4096) ? 4096 : int'(value));
      8'h02: reset_epoch[in_tag] = (reset_epoch[in_tag] + 1) & 8'hff;
      8'h03: open_ahead(int'(in_tag));
      default: ;
    endcase
  endtask

  // A segment takes the settings in force when it opens, by OPEN_SEGMENT or by its first data beat
  task automatic open_at_port(int stream);
    port_open[stream] = 1'b1;
    pending_start[stream] = 1'b0;
    open_max_length[stream] = max_length;
    open_max_distance[stream] = max_distance;
    open_epoch[stream] = reset_epoch[stream];
  endtask

  task automatic open_ahead(int stream);
    if (port_open[stream] && !pending_start[stream]) begin
      return;
    end
    open_at_port(stream);
    announced[stream] = 1'b1;
    if (switch_count == SWITCHES) begin
      fail("too many OPEN_SEGMENT writes for the bench's list");
      announce_entry[stream] = -1;
      return;
    end
    announce_entry[stream] = switch_count;
    switch_stream[switch_count] = stream;
    switch_position[switch_count] = sent[stream];
    switch_from[switch_count] = cycle;
    switch_offer[switch_count] = -1;
    switch_to[switch_count] = -1;
    switch_lane[switch_count] = -1;
    switch_count++;
  endtask

  // The first data beat after OPEN_SEGMENT waits only while the placement runs. A source that offers it
  // ANNOUNCE_CYCLES after the write must find the lane ready, and the lane must be ready by then anyway.
  task automatic note_offer();
    int entry;
    if (!in_valid || in_config || !announced[in_tag]) begin
      return;
    end
    entry = announce_entry[in_tag];
    if (entry >= 0 && switch_offer[entry] < 0) begin
      switch_offer[entry] = cycle;
    end
  endtask

  task automatic close_announce(int stream);
    int entry;
    int ahead;
    int waited;
    announced[stream] = 1'b0;
    entry = announce_entry[stream];
    if (entry < 0) begin
      return;
    end
    switch_to[entry] = cycle;
    ahead = switch_offer[entry] - switch_from[entry];
    waited = cycle - switch_offer[entry];
    if (announce_ahead[stream] && ahead < ANNOUNCE_CYCLES) begin
      fail($sformatf("source error: stream %0d's first data beat offered %0d cycles after its OPEN_SEGMENT, not %0d",
                     stream, ahead, ANNOUNCE_CYCLES));
    end
    announce_ahead[stream] = 1'b0;
    if (announce_flip[stream]) begin
      announce_flip[stream] = 1'b0;
      if (waited == 0) begin
        fail($sformatf("flipped expectation: stream %0d's first data beat was accepted when first offered", stream));
      end
    end else if (ahead >= ANNOUNCE_CYCLES && waited > 0) begin
      fail($sformatf("stream %0d's first data beat, offered %0d cycles after its OPEN_SEGMENT, waited %0d cycles at the port",
                     stream, ahead, waited));
    end else if (cycle > switch_from[entry] + ready_cycles && waited > 0) begin
      fail($sformatf("stream %0d's first data beat accepted %0d cycles after its OPEN_SEGMENT, the lane must be ready after %0d",
                     stream, cycle - switch_from[entry], ready_cycles));
    end
  endtask

  task automatic take_data();
    int stream;
    int count;
    logic starts;
    stream = int'(in_tag);
    count = int'(in_bytes);
    if (count > 8) begin
      fail($sformatf("stimulus beat of stream %0d has in_bytes %0d", stream, count));
      count = 8;
    end
    if (count == 0 && !in_last) begin
      return;
    end
    starts = !port_open[stream] || pending_start[stream];
    if (starts) begin
      open_at_port(stream);
    end
    if (starts || announced[stream]) begin
      record_held(wait_cycles);
    end
    if (announced[stream]) begin
      close_announce(stream);
    end
    if (backlog_watch[stream] && backlog_stall >= 0) begin
      if (backlog_beat_count[stream] < BACKLOG_BEATS) begin
        backlog_beat_cycle[stream * BACKLOG_BEATS + backlog_beat_count[stream]] = cycle;
        backlog_beat_count[stream]++;
      end
    end
    if (sent[stream] + count - (decoded[stream] - WINDOW) > RING) begin
      fail($sformatf("stream %0d has %0d bytes without tokens, beyond the bench's ring", stream, sent[stream] - decoded[stream]));
    end
    for (int i = 0; i < count; i++) begin
      int index;
      index = ring_index(stream, sent[stream]);
      ring_byte[index] = in_data[8 * i +: 8];
      ring_info[index] = {3'b0, in_last, open_epoch[stream][7:0], open_max_distance[stream][12:0], open_max_length[stream][5:0],
                          (i == count - 1)};
      ring_arrival[index] = cycle + i;
      ring_accept[index] = cycle;
      sent[stream]++;
      bytes_outstanding++;
    end
    if (in_last) begin
      if (end_tail[stream] - end_head[stream] >= ENDS) begin
        fail($sformatf("stream %0d has more than %0d segment ends without end tokens", stream, ENDS));
      end else begin
        end_position[stream * ENDS + (end_tail[stream] % ENDS)] = sent[stream];
        end_info[stream * ENDS + (end_tail[stream] % ENDS)] = {7'b0, (count == 0), open_epoch[stream][7:0]};
        end_tail[stream]++;
      end
      port_open[stream] = 1'b0;
    end
  endtask

  // A segment-start beat held the port for these cycles
  task automatic record_held(int cycles);
    if (cycles == 0) begin
      return;
    end
    port_held_cycles += cycles;
    if (!wait_link_seen && link_commands == wait_link_commands && cycles > restore_cycles) begin
      restore_cycles = cycles;
    end
    if (held_count < HELD_DEPTH) begin
      held_from[held_count] = wait_start;
      held_to[held_count] = wait_start + cycles - 1;
      held_count++;
    end else begin
      fail("too many port-held intervals for the bench's list");
    end
  endtask

  // Due cycles of the next bytes of a stream, in order
  task automatic consume(int stream, int count, output int first_due);
    first_due = 0;
    for (int k = 0; k < count; k++) begin
      int position;
      int arrival;
      int due;
      position = decoded[stream];
      arrival = ring_arrival[ring_index(stream, position)];
      if (position == segment_start[stream]) begin
        due = arrival;
        segment_first_due[stream] = due;
      end else begin
        due = (arrival > due_previous[stream] + 1) ? arrival : due_previous[stream] + 1;
        // A starved lane refills a few cycles after a switch frees the port, so the whole gap goes with the switch
        if (due > due_previous[stream] + 1 && held_overlap(due_previous[stream] + 1, due - 1) > 0) begin
          segment_held_idle[stream] += due - due_previous[stream] - 1;
        end
      end
      if (k == 0) begin
        first_due = due;
      end
      if (rate_from >= 0 && due >= rate_from && due - rate_from < RATE_CYCLES && segment_lane[stream] >= 0) begin
        rate_bytes[segment_lane[stream]][due - rate_from]++;
      end
      due_previous[stream] = due;
      decoded[stream]++;
      bytes_outstanding--;
      segment_bytes[stream]++;
    end
  endtask

  // Held entry. Once a stall has held a lane's token back, no position may enter the lane until its
  // FIFO is empty, and the emptied FIFO shows at the port as an empty slot in a beat that moves. A
  // token whose first byte was due more than HOLD_MARGIN cycles after the stall entered later, so it
  // must come after such a slot.
  task automatic expect_entry_hold();
    hold_armed = 1'b1;
  endtask

  task automatic check_hold(int lane, logic [31:0] token, int first_due);
    if (hold_owed[lane] && first_due > hold_cycle[lane] + HOLD_MARGIN) begin
      fail($sformatf("token %08h on lane %0d, first byte due at %0d, left before the lane's FIFO emptied after the stall at %0d",
                     token, lane, first_due, hold_cycle[lane]));
      hold_owed[lane] = 1'b0;
    end
  endtask

  // Backlog. A token that leaves late entered stage H at the fixed path's distance before it left, so the
  // last late token marks the end of the backlog. Every token whose first byte was accepted after the hold
  // began must leave exactly on time.
  task automatic backlog_token(int stream, logic [31:0] token, int first_due, int accept);
    int latency;
    if (!backlog_watch[stream] || backlog_stall < 0) begin
      return;
    end
    latency = cycle - first_due;
    if (latency != LATENCY_DESIGN) begin
      backlog_late[stream]++;
      if (cycle - (LATENCY_DESIGN - ENTRY_DELAY) > backlog_entry_end[stream]) begin
        backlog_entry_end[stream] = cycle - (LATENCY_DESIGN - ENTRY_DELAY);
      end
    end
    if (accept < backlog_stall + backlog_hold_cycles) begin
      return;
    end
    if (latency == LATENCY_DESIGN) begin
      backlog_on_time[stream]++;
    end else begin
      backlog_late_after[stream]++;
      if (backlog_late_after[stream] <= 3) begin
        fail($sformatf("token %08h of stream %0d, from a beat accepted at cycle %0d after the hold began, leaves %0d cycles after its due cycle %0d, not %0d",
                       token, stream, accept, latency, first_due, LATENCY_DESIGN));
      end
    end
  endtask

  task automatic note_latency(int lane, logic [31:0] token, int reference);
    int latency;
    if (contended[lane] || reference < last_clear[lane]) begin
      return;
    end
    latency = cycle - reference;
    if (latency_count > 0 && latency != latency_first && latency_outliers < PRINT_LIMIT) begin
      latency_outliers++;
      $display("NOTE cycle %0d: token %08h on lane %0d leaves %0d cycles after due cycle %0d, the first measured took %0d",
               cycle, token, lane, latency, reference, latency_first);
    end
    if (latency_count == 0) begin
      latency_first = latency;
    end
    if (latency_count == 0) begin
      latency_max = latency;
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency < latency_min) begin
      latency_min = latency;
    end
    latency_count++;
    if (had_contention[lane]) begin
      latency_after_contention++;
    end
  endtask

  // First token of a segment: settings, fresh history, lane ownership
  task automatic open_segment(int stream, int lane);
    int epoch;
    int position;
    if (lane_stream[lane] >= 0) begin
      fail($sformatf("lane %0d gives a token of stream %0d inside a segment of stream %0d", lane, stream, lane_stream[lane]));
    end
    lane_stream[lane] = stream;
    segment_lane[stream] = lane;
    position = decoded[stream];
    segment_start[stream] = position;
    segment_bytes[stream] = 0;
    segment_held_idle[stream] = 0;
    if (position < sent[stream]) begin
      logic [31:0] info;
      info = ring_info[ring_index(stream, position)];
      segment_max_length[stream] = int'(info[6:1]);
      segment_max_distance[stream] = int'(info[19:7]);
      epoch = int'(info[27:20]);
    end else if (end_tail[stream] != end_head[stream]) begin
      epoch = int'(end_info[stream * ENDS + (end_head[stream] % ENDS)][7:0]);
    end else begin
      epoch = segment_epoch[stream];
    end
    if (epoch != segment_epoch[stream]) begin
      fresh_base[stream] = position;
    end
    segment_epoch[stream] = epoch;
    open_watch(stream, lane, position);
    for (int i = switch_count - 1; i >= 0; i--) begin
      if (switch_stream[i] == stream && switch_position[i] == position && switch_lane[i] < 0) begin
        switch_lane[i] = lane;
        break;
      end
    end
  endtask

  // A directed run watches the segment of a stream that starts at the stream's next byte. A fresh
  // segment must begin with a literal and no match may reach before its first byte. A restored one
  // must have at least one match that does.
  task automatic watch_segment(int stream, int kind);
    watch_kind[stream] = kind;
    watch_from[stream] = sent[stream];
    watch_open[stream] = 1'b0;
    watch_reach[stream] = 0;
    watch_lane[stream] = -1;
    watch_longest[stream] = 0;
    watch_longest_expect[stream] = 0;
  endtask

  // The watched segment repeats runs longer than 32 bytes, so its longest match shows its MAX_LENGTH
  task automatic expect_longest(int stream, int length);
    watch_longest_expect[stream] = length;
  endtask

  // The open segment of a stream must run on to its in_last without an internal flush. Flipped, it must not.
  task automatic expect_unbroken(int stream, logic flip);
    unbroken[stream] = flip ? 2 : 1;
  endtask

  task automatic end_unbroken(int stream, logic flush);
    if (unbroken[stream] == 1 && flush) begin
      fail($sformatf("segment of stream %0d ended by a flush after an OPEN_SEGMENT that must have no effect", stream));
    end
    if (unbroken[stream] == 2 && !flush) begin
      fail($sformatf("flipped expectation: segment of stream %0d ran on to its in_last", stream));
    end
    unbroken[stream] = 0;
  endtask

  // The first data beat of a segment opened ahead must be offered ANNOUNCE_CYCLES after the write
  task automatic expect_announced(int stream);
    announce_ahead[stream] = 1'b1;
  endtask

  task automatic expect_announce_wait(int stream);
    announce_flip[stream] = 1'b1;
  endtask

  task automatic open_watch(int stream, int lane, int position);
    if (watch_kind[stream] == WATCH_NONE || watch_open[stream]) begin
      return;
    end
    if (position > watch_from[stream]) begin
      fail($sformatf("watched segment of stream %0d from position %0d never opened, the next one opens at %0d",
                     stream, watch_from[stream], position));
      watch_kind[stream] = WATCH_NONE;
      return;
    end
    if (position < watch_from[stream]) begin
      return;
    end
    watch_open[stream] = 1'b1;
    watch_lane[stream] = lane;
    watch_open_cycle[stream] = cycle;
    watch_previous_end[stream] = last_end_cycle[stream];
    watch_previous_lane[stream] = last_end_lane[stream];
  endtask

  task automatic watch_first(int stream, logic [31:0] token);
    if (watch_kind[stream] == WATCH_FRESH && watch_open[stream] && watch_open_cycle[stream] == cycle
        && decoded[stream] == watch_from[stream] && token[31:30] != 2'd1) begin
      fail($sformatf("fresh segment of stream %0d begins with %08h, not a literal", stream, token));
    end
  endtask

  task automatic watch_match(int stream, int distance, logic [31:0] token);
    if (!watch_open[stream] || decoded[stream] - distance >= watch_from[stream]) begin
      return;
    end
    watch_reach[stream]++;
    if (watch_kind[stream] == WATCH_FRESH) begin
      fail($sformatf("match %08h of stream %0d at position %0d reaches back %0d bytes, before its fresh segment's first byte at %0d",
                     token, stream, decoded[stream], distance, watch_from[stream]));
    end
  endtask

  task automatic close_watch(int stream);
    if (!watch_open[stream]) begin
      return;
    end
    if (watch_kind[stream] == WATCH_HISTORY && watch_reach[stream] == 0) begin
      fail($sformatf("restored segment of stream %0d from position %0d has no match into its history", stream, watch_from[stream]));
    end
    if (watch_longest_expect[stream] > 0 && watch_longest[stream] != watch_longest_expect[stream]) begin
      fail($sformatf("segment of stream %0d from position %0d has matches up to %0d bytes, its MAX_LENGTH is %0d",
                     stream, watch_from[stream], watch_longest[stream], watch_longest_expect[stream]));
    end
    watch_kind[stream] = WATCH_NONE;
    watch_open[stream] = 1'b0;
    watches_done++;
  endtask

  function automatic int segment_limit(int stream);
    if (end_tail[stream] != end_head[stream]) begin
      return end_position[stream * ENDS + (end_head[stream] % ENDS)];
    end
    return sent[stream];
  endfunction

  task automatic take_literal(int stream, int lane, logic [31:0] token);
    int first_due;
    int index;
    int accept;
    if (token[23:8] != 16'd0) begin
      fail($sformatf("literal %08h of stream %0d has bits 23:8 set", token, stream));
    end
    if (decoded[stream] >= segment_limit(stream)) begin
      fail($sformatf("literal %08h of stream %0d past its bytes or segment end (position %0d, %0d sent)", token, stream, decoded[stream], sent[stream]));
      return;
    end
    index = ring_index(stream, decoded[stream]);
    if (ring_byte[index] != token[7:0]) begin
      fail($sformatf("literal %08h of stream %0d at position %0d, byte sent was %02h", token, stream, decoded[stream], ring_byte[index]));
    end
    accept = ring_accept[index];
    consume(stream, 1, first_due);
    check_hold(lane, token, first_due);
    note_latency(lane, token, first_due);
    backlog_token(stream, token, first_due, accept);
  endtask

  task automatic take_match(int stream, int lane, logic [31:0] token);
    int length;
    int distance;
    int history;
    int first_due;
    int accept;
    length = int'(token[17:12]);
    distance = int'(token[11:0]) + 1;
    history = decoded[stream] - fresh_base[stream];
    if (history > WINDOW) begin
      history = WINDOW;
    end
    if (token[23:18] != 6'd0) begin
      fail($sformatf("match %08h of stream %0d has bits 23:18 set", token, stream));
    end
    if (length < 3 || length > segment_max_length[stream]) begin
      fail($sformatf("match %08h of stream %0d has length %0d, MAX_LENGTH %0d", token, stream, length, segment_max_length[stream]));
    end
    if (distance > segment_max_distance[stream] || distance > history) begin
      fail($sformatf("match %08h of stream %0d at position %0d has distance %0d, MAX_DISTANCE %0d, history %0d",
                     token, stream, decoded[stream], distance, segment_max_distance[stream], history));
      distance = 0;
    end
    if (decoded[stream] + length > segment_limit(stream)) begin
      fail($sformatf("match %08h of stream %0d at position %0d runs past its bytes or segment end (%0d sent)", token, stream, decoded[stream], sent[stream]));
      return;
    end
    if (distance > 0) begin
      watch_match(stream, distance, token);
      for (int k = 0; k < length; k++) begin
        int here;
        int there;
        here = ring_index(stream, decoded[stream] + k);
        there = ring_index(stream, decoded[stream] + k - distance);
        if (ring_byte[here] != ring_byte[there]) begin
          fail($sformatf("match %08h of stream %0d at position %0d: byte %0d is %02h, %0d back is %02h",
                         token, stream, decoded[stream], k, ring_byte[here], distance, ring_byte[there]));
          break;
        end
      end
    end
    accept = ring_accept[ring_index(stream, decoded[stream])];
    if (watch_open[stream] && length > watch_longest[stream]) begin
      watch_longest[stream] = length;
    end
    consume(stream, length, first_due);
    check_hold(lane, token, first_due);
    note_latency(lane, token, first_due);
    backlog_token(stream, token, first_due, accept);
  endtask

  task automatic take_end(int stream, int lane, logic [31:0] token);
    logic flush;
    logic empty_beat;
    int slot;
    flush = token[23];
    if (token[22:12] != 11'd0) begin
      fail($sformatf("end token %08h of stream %0d has bits 22:12 set", token, stream));
    end
    rehash_drops += int'(token[11:0]);
    empty_beat = 1'b1;
    if (!flush) begin
      if (end_tail[stream] == end_head[stream]) begin
        fail($sformatf("end token %08h of stream %0d at position %0d without in_last", token, stream, decoded[stream]));
      end else begin
        slot = stream * ENDS + (end_head[stream] % ENDS);
        if (end_position[slot] != decoded[stream]) begin
          fail($sformatf("end token of stream %0d at position %0d, segment ends at %0d", stream, decoded[stream], end_position[slot]));
          bytes_outstanding -= end_position[slot] - decoded[stream];
          decoded[stream] = end_position[slot];
        end
        empty_beat = end_info[slot][8];
        end_head[stream]++;
      end
    end else begin
      flush_count++;
      if (decoded[stream] == segment_start[stream]) begin
        fail($sformatf("flush end token of stream %0d on an empty segment", stream));
      end else if (!ring_info[ring_index(stream, decoded[stream] - 1)][0]) begin
        fail($sformatf("flush end token of stream %0d at position %0d, inside a beat", stream, decoded[stream]));
      end
      // Bytes after a flush wait at the port until the end token has left
      if (decoded[stream] != sent[stream] || end_tail[stream] != end_head[stream]) begin
        fail($sformatf("flush end token of stream %0d at position %0d, but %0d bytes and %0d segment ends already accepted",
                       stream, decoded[stream], sent[stream], end_tail[stream] - end_head[stream]));
      end
      pending_start[stream] = 1'b1;
    end
    if (unbroken[stream] != 0) begin
      end_unbroken(stream, flush);
    end
    if (!flush && !empty_beat && segment_bytes[stream] > 0) begin
      note_latency(lane, token, due_previous[stream] + 1);
    end
    if (segment_bytes[stream] >= 1000) begin
      real rate;
      int span;
      span = due_previous[stream] - segment_first_due[stream] + 1 - segment_held_idle[stream];
      rate = real'(segment_bytes[stream]) / real'(span);
      if (rate_segments == 0 || rate < lane_rate_min) begin
        lane_rate_min = rate;
      end
      rate_segments++;
    end
    close_watch(stream);
    last_end_cycle[stream] = cycle;
    last_end_lane[stream] = lane;
    last_end_token[stream] = token;
    segment_lane[stream] = -1;
    lane_stream[lane] = -1;
    segment_start[stream] = decoded[stream];
    segment_bytes[stream] = 0;
    segment_held_idle[stream] = 0;
  endtask

  task automatic compare_expected(int stream, logic [31:0] token);
    int index;
    index = expect_head[stream];
    if (index < 0) begin
      fail($sformatf("token %08h of stream %0d beyond the %0d expected", token, stream, expect_seen[stream]));
      return;
    end
    if (expect_token[index] != token) begin
      fail($sformatf("token %0d of stream %0d is %08h, expected %08h", expect_seen[stream], stream, token, expect_token[index]));
    end
    expect_head[stream] = expect_next[index];
    expect_seen[stream]++;
  endtask

  task automatic take_token(int lane, logic [31:0] token);
    int stream;
    stream = int'(token[29:24]);
    tokens_seen++;
    if (exact_mode) begin
      compare_expected(stream, token);
    end
    if (segment_lane[stream] < 0) begin
      open_segment(stream, lane);
      watch_first(stream, token);
    end else if (segment_lane[stream] != lane) begin
      fail($sformatf("token %08h of stream %0d on lane %0d inside its segment on lane %0d", token, stream, lane, segment_lane[stream]));
      return;
    end
    case (token[31:30])
      2'd1: take_literal(stream, lane, token);
      2'd2: take_match(stream, lane, token);
      default: take_end(stream, lane, token);
    endcase
  endtask

  // Egress
  task automatic take_egress();
    logic [LANES-1:0] seen;
    int streams [LANES];
    seen = '0;
    for (int lane = 0; lane < lane_total; lane++) begin
      logic [31:0] token;
      token = out_data[32 * lane +: 32];
      if (token[31:30] == 2'd0) begin
        if (token != 32'd0) begin
          fail($sformatf("empty slot %0d carries %08h", lane, token));
        end
        continue;
      end
      streams[lane] = int'(token[29:24]);
      for (int other = 0; other < lane; other++) begin
        if (seen[other] && streams[other] == streams[lane]) begin
          fail($sformatf("stream %0d has tokens in slots %0d and %0d of one beat", streams[lane], other, lane));
        end
      end
      seen[lane] = 1'b1;
      take_token(lane, token);
    end
    if (seen == '0) begin
      fail("out_valid with every slot empty");
    end
  endtask

  // A stalled beat holds back every lane, including lanes whose tokens wait behind it with their slot
  // empty, so a stall marks all lanes. Held entry also leaves a lane behind its due cycles for as long as
  // its source keeps it busy, so a lane is clear again only once its slot has been empty for DRAIN_CYCLES
  // and no accepted byte of any stream is still without its token.
  task automatic watch_contention();
    if (hold_armed && out_valid && !out_ready) begin
      hold_armed = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        hold_owed[lane] = 1'b1;
        hold_cycle[lane] = cycle;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!out_valid || (out_ready && out_data[32 * lane + 30 +: 2] == 2'd0)) begin
        hold_owed[lane] = 1'b0;
      end
      if (out_valid && !out_ready) begin
        contended[lane] = 1'b1;
        had_contention[lane] = 1'b1;
        empty_run[lane] = 0;
      end else if (!out_valid || out_data[32 * lane + 30 +: 2] == 2'd0) begin
        empty_run[lane]++;
        if (contended[lane] && empty_run[lane] >= DRAIN_CYCLES && bytes_outstanding == 0) begin
          contended[lane] = 1'b0;
          last_clear[lane] = cycle;
        end
      end else begin
        empty_run[lane] = 0;
      end
    end
  endtask

  // The first stall after arming starts the backlog watch, and out_ready's return ends the stall
  task automatic watch_stall();
    if (!backlog_armed) begin
      return;
    end
    if (backlog_stall < 0 && !out_ready) begin
      backlog_stall = cycle;
    end else if (backlog_stall >= 0 && backlog_release < 0 && out_ready) begin
      backlog_release = cycle;
      backlog_armed = 1'b0;
    end
  endtask

  task automatic watch_backlog(int stream);
    backlog_watch[stream] = 1'b1;
    backlog_armed = 1'b1;
    backlog_stall = -1;
    backlog_release = -1;
    backlog_entry_end[stream] = -1;
    backlog_late[stream] = 0;
    backlog_late_after[stream] = 0;
    backlog_on_time[stream] = 0;
    backlog_beat_count[stream] = 0;
  endtask

  // Once the stall has held entry, no beat of the stream may be accepted until its last held position has
  // entered, and that must happen within bound cycles of out_ready's return
  task automatic check_backlog(int bound, int min_on_time);
    for (int s = 0; s < STREAMS; s++) begin
      int hold_from;
      int first_after;
      int held_beats;
      int end_cycles;
      if (!backlog_watch[s]) begin
        continue;
      end
      backlog_watch[s] = 1'b0;
      if (backlog_stall < 0 || backlog_release < 0) begin
        fail($sformatf("stream %0d: no stall of out_ready seen while its backlog was watched", s));
        continue;
      end
      if (backlog_late[s] == 0) begin
        fail($sformatf("stream %0d: no token was held by the stall from cycle %0d to %0d", s, backlog_stall, backlog_release));
        continue;
      end
      hold_from = backlog_stall + backlog_hold_cycles;
      first_after = -1;
      held_beats = 0;
      for (int i = 0; i < backlog_beat_count[s]; i++) begin
        int accept;
        accept = backlog_beat_cycle[s * BACKLOG_BEATS + i];
        if (accept < hold_from) begin
          continue;
        end
        if (first_after < 0) begin
          first_after = accept;
        end
        if (accept <= backlog_entry_end[s]) begin
          held_beats++;
          if (held_beats <= 3) begin
            fail($sformatf("stream %0d: beat accepted at cycle %0d during its backlog, which lasts until cycle %0d",
                           s, accept, backlog_entry_end[s]));
          end
        end
      end
      end_cycles = backlog_entry_end[s] - backlog_release;
      $display("NOTE stream %0d: out_ready low from cycle %0d to %0d, backlog ends at %0d (%0d after), next beat at %0d, %0d beats inside, %0d tokens on time and %0d late after the hold",
               s, backlog_stall, backlog_release, backlog_entry_end[s], end_cycles, first_after, held_beats, backlog_on_time[s],
               backlog_late_after[s]);
      if (end_cycles > backlog_end_cycles) begin
        backlog_end_cycles = end_cycles;
      end
      if (first_after >= 0 && first_after - backlog_release > backlog_port_cycles) begin
        backlog_port_cycles = first_after - backlog_release;
      end
      if (end_cycles > bound) begin
        fail($sformatf("stream %0d: backlog ends %0d cycles after out_ready returned, the bound is %0d", s, end_cycles, bound));
      end
      if (first_after < 0 || first_after - backlog_release > bound) begin
        fail($sformatf("stream %0d: no beat accepted within %0d cycles after out_ready returned (next at %0d)", s, bound, first_after));
      end
      if (backlog_on_time[s] < min_on_time) begin
        fail($sformatf("stream %0d: %0d tokens measured on time after the backlog, the run needs %0d", s, backlog_on_time[s], min_on_time));
      end
    end
  endtask

  // Lane rate over the window, less each lane's own switches from OPEN_SEGMENT to the first data beat
  task automatic open_rate_window();
    rate_from = cycle;
  endtask

  task automatic close_rate_window();
    rate_to = cycle;
    if (rate_to - rate_from >= RATE_CYCLES) begin
      fail($sformatf("rate window of %0d cycles is longer than the bench's %0d", rate_to - rate_from, RATE_CYCLES));
      rate_to = rate_from + RATE_CYCLES - 1;
    end
  endtask

  task automatic check_rate(output real rate_min);
    rate_min = 0.0;
    if (rate_from < 0 || rate_to < rate_from) begin
      fail("the lane rate window was not opened and closed");
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int cycles;
      int bytes;
      int switches;
      cycles = 0;
      bytes = 0;
      switches = 0;
      for (int c = rate_from; c <= rate_to; c++) begin
        logic own;
        own = 1'b0;
        for (int i = 0; i < switch_count; i++) begin
          if (switch_lane[i] == lane && switch_to[i] >= 0 && c >= switch_from[i] && c <= switch_to[i]) begin
            own = 1'b1;
          end
        end
        if (!own) begin
          cycles++;
          bytes += rate_bytes[lane][c - rate_from];
        end
      end
      for (int i = 0; i < switch_count; i++) begin
        if (switch_lane[i] == lane && switch_from[i] >= rate_from && switch_from[i] <= rate_to) begin
          switches++;
        end
      end
      lane_rate[lane] = (cycles > 0) ? real'(bytes) / real'(cycles) : 0.0;
      $display("NOTE lane %0d: %0d bytes in %0d cycles from %0d to %0d less %0d own switches, %0.4f bytes per cycle",
               lane, bytes, cycles, rate_from, rate_to, switches, lane_rate[lane]);
      if (lane == 0 || lane_rate[lane] < rate_min) begin
        rate_min = lane_rate[lane];
      end
      if (switches == 0) begin
        fail($sformatf("lane %0d made no announced switch inside the rate window", lane));
      end
    end
  endtask

  // Reset asserts between edges; nothing may be offered from that moment. A pulse may end before the
  // next edge, so the streams are cleared here as well.
  always @(negedge core_rst_n) begin
    #0.001;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      fail($sformatf("in_ready %b, out_valid %b just after core reset asserted", in_ready, out_valid));
    end
    clear_all_streams();
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in_ready %b, out_valid %b in core reset", in_ready, out_valid));
      end
      clear_all_streams();
    end else begin
      if ($isunknown({in_ready, out_valid})) begin
        fail($sformatf("in_ready %b, out_valid %b out of reset", in_ready, out_valid));
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        fail($sformatf("out_data %h has unknown bits", out_data));
      end
      if (out_valid && out_ready) begin
        take_egress();
      end
      watch_contention();
      watch_stall();
      note_offer();
      if (in_valid && in_ready) begin
        if (in_config) begin
          take_config();
        end else begin
          take_data();
        end
        wait_cycles = 0;
        wait_link_seen = 1'b0;
      end else if (in_valid && !in_ready) begin
        if (wait_cycles == 0) begin
          wait_start = cycle;
          wait_link_commands = link_commands;
          wait_link_seen = link_busy;
        end
        wait_link_seen = wait_link_seen | link_busy;
        wait_cycles++;
      end else begin
        wait_cycles = 0;
        wait_link_seen = 1'b0;
      end
    end
    cycle++;
  end

  // End of a case or run: every byte decoded, every segment end seen, every expected token seen
  task automatic case_check();
    for (int s = 0; s < STREAMS; s++) begin
      if (decoded[s] != sent[s]) begin
        fail($sformatf("stream %0d: %0d bytes sent, tokens cover %0d", s, sent[s], decoded[s]));
      end
      if (end_tail[s] != end_head[s]) begin
        fail($sformatf("stream %0d: %0d segment ends without end token", s, end_tail[s] - end_head[s]));
      end
      if (exact_mode && expect_head[s] >= 0) begin
        int index;
        int left;
        index = expect_head[s];
        left = 0;
        while (index >= 0) begin
          left++;
          index = expect_next[index];
        end
        fail($sformatf("stream %0d: %0d expected tokens never came, first %08h", s, left, expect_token[expect_head[s]]));
        expect_head[s] = -1;
      end
    end
  endtask

  task automatic final_check();
    case_check();
    for (int s = 0; s < STREAMS; s++) begin
      if (watch_kind[s] != WATCH_NONE) begin
        fail($sformatf("watched segment of stream %0d from position %0d never came out in full", s, watch_from[s]));
      end
    end
    if (latency_count == 0) begin
      fail("no token left without contention, so latency was not measured");
    end else begin
      if (latency_max - latency_min != 0) begin
        fail($sformatf("latency ranges from %0d to %0d cycles", latency_min, latency_max));
      end
      if (latency_max > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
      end
      if (latency_expected > 0 && (latency_min != latency_expected || latency_max != latency_expected)) begin
        fail($sformatf("latency from %0d to %0d cycles, the run expects exactly %0d", latency_min, latency_max, latency_expected));
      end
    end
  endtask

  // True once every byte sent has come out as tokens
  function automatic logic drained();
    for (int s = 0; s < STREAMS; s++) begin
      if (decoded[s] != sent[s] || end_tail[s] != end_head[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endmodule
