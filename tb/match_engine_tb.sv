// Self-checking testbench of match_engine; +test=NAME picks the run
module match_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PROGRAM_DEPTH = 1 << 17;
  localparam int STREAMS = 64;
  localparam int HISTORY = 8192;
  localparam int ACCESS_EDGE = 3;

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_TEXT = 1;
  localparam int STYLE_REPEAT = 2;
  localparam int REPEAT_PERIOD = 64;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  in_data = '0;
  logic [5:0]   in_tag = '0;
  logic [3:0]   in_bytes = '0;
  logic         in_last = 1'b0;
  logic         in_config = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         spill_valid;
  logic         spill_ready;
  logic [127:0] spill_data;
  logic         spill_header;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         fill_last;
  logic         scan_en = 1'b0;
  logic [103:0] scan_in = '0;
  logic [103:0] scan_out;

  match_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_bytes(in_bytes),
    .in_last(in_last),
    .in_config(in_config),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_data(spill_data),
    .spill_header(spill_header),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chip memory
  int   memory_ready_percent = 100;
  int   memory_fill_delay = 4;
  int   memory_bubble_percent = 0;
  int   memory_spill_delay = 150;
  int   link_commands;
  logic link_busy;

  chip_memory u_memory (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_data(spill_data),
    .spill_header(spill_header),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .ready_percent(memory_ready_percent),
    .fill_delay(memory_fill_delay),
    .bubble_percent(memory_bubble_percent),
    .spill_delay(memory_spill_delay),
    .commands(link_commands),
    .busy(link_busy)
  );

  restart_checker u_restart (
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_command(spill_data[1:0]),
    .spill_header(spill_header),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_last(fill_last)
  );

  token_checker u_tokens (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_bytes(in_bytes),
    .in_last(in_last),
    .in_config(in_config),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .link_commands(link_commands),
    .link_busy(link_busy)
  );

  // Run settings
  string test_name = "";
  string case_name = "";
  real   core_period_ns = 0.909;
  real   fabric_period_ns = 1.25;
  int    seed = 1;
  int    watchdog_cycles = 120000;
  int    error_count = 0;

  // +flip=NAME turns one expectation of a check around, to show that the check can fail
  string flip = "";

  function automatic logic flipped(string name);
    return flip == name;
  endfunction

  // Clocks; an odd picosecond goes to the low phase
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ps = int'(core_period_ns * 1000.0) / 2;
    low_ps = int'(core_period_ns * 1000.0) - high_ps;
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #(low_ps / 1000.0);
    end
  end

  initial begin
    int half_ps;
    half_ps = int'(fabric_period_ns * 1000.0) / 2;
    #0.5;
    forever begin
      fabric_clk = 1'b1;
      #(half_ps / 1000.0);
      fabric_clk = 1'b0;
      #(half_ps / 1000.0);
    end
  end

  task automatic fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Beat program and ingress driver
  logic [127:0] program_beats [PROGRAM_DEPTH];
  int   program_count = 0;
  int   program_next = 0;
  int   accepted = 0;
  int   last_accept = 0;
  int   core_cycle = 0;
  logic driver_run = 1'b0;
  logic have_beat = 1'b0;
  logic flush_request = 1'b0;
  logic start_request = 1'b0;
  logic [127:0] current_beat = '0;

  always @(posedge core_clk) begin
    if (in_valid && in_ready && core_rst_n) begin
      accepted++;
      last_accept = core_cycle;
      have_beat = 1'b0;
    end
    if (flush_request) begin
      have_beat = 1'b0;
      program_next = program_count;
      flush_request = 1'b0;
    end
    if (start_request) begin
      last_accept = core_cycle;
      driver_run = 1'b1;
      start_request = 1'b0;
    end
    if (!have_beat && driver_run && program_next < program_count) begin
      logic [127:0] beat;
      beat = program_beats[program_next];
      if (beat[127:124] == 4'd15) begin
        program_count = program_next;
      end else if (core_cycle >= last_accept + int'(beat[111:96])) begin
        current_beat = beat;
        have_beat = 1'b1;
        program_next++;
      end
    end
    in_valid <= have_beat;
    in_config <= have_beat && current_beat[127:124] == 4'd2;
    in_tag <= current_beat[95:90];
    in_bytes <= current_beat[89:86];
    in_last <= current_beat[85];
    in_data <= current_beat[63:0];
    core_cycle++;
  end

  task automatic push_beat(int op, int gap, int tag, int count, logic last, logic [63:0] data);
    logic [127:0] beat;
    if (program_count >= PROGRAM_DEPTH) begin
      fail("beat program full");
      return;
    end
    beat = '0;
    beat[127:124] = op[3:0];
    beat[111:96] = gap[15:0];
    beat[95:90] = tag[5:0];
    beat[89:86] = count[3:0];
    beat[85] = last;
    beat[63:0] = data;
    program_beats[program_count] = beat;
    program_count++;
  endtask

  task automatic push_config(int tag, int address, int value);
    push_beat(2, 0, tag, 0, 1'b0, {value[31:0], 24'd0, address[7:0]});
  endtask

  // Egress ready
  int   out_ready_percent = 100;
  logic out_hold = 1'b0;

  always @(posedge core_clk) begin
    if (out_hold) begin
      out_ready <= 1'b0;
    end else if (out_ready_percent >= 100) begin
      out_ready <= 1'b1;
    end else begin
      out_ready <= ($urandom % 100) < out_ready_percent;
    end
  end

  // Byte sources: random, text-like with copies from the stream's own past, or a repeat of the stream's
  // bytes REPEAT_PERIOD back
  logic [7:0] history [STREAMS * HISTORY];
  int generated [STREAMS];
  int copy_left [STREAMS];
  int copy_distance [STREAMS];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      generated[s] = 0;
      copy_left[s] = 0;
      copy_distance[s] = 0;
    end
  end

  function automatic logic [7:0] next_byte(int stream, int style);
    logic [7:0] value;
    if (style == STYLE_REPEAT && generated[stream] >= REPEAT_PERIOD) begin
      value = history[stream * HISTORY + ((generated[stream] - REPEAT_PERIOD) & (HISTORY - 1))];
    end else if (style == STYLE_RANDOM || style == STYLE_REPEAT) begin
      value = 8'($urandom);
    end else begin
      if (copy_left[stream] == 0) begin
        int pick;
        pick = $urandom % 100;
        copy_distance[stream] = 0;
        copy_left[stream] = 1 + $urandom % 6;
        if (pick >= 40 && generated[stream] > 0) begin
          int limit;
          limit = (generated[stream] < 4096) ? generated[stream] : 4096;
          copy_left[stream] = 3 + $urandom % 40;
          if (pick < 55) begin
            copy_distance[stream] = 1 + $urandom % 8;
          end else if (pick < 85) begin
            copy_distance[stream] = 9 + $urandom % 504;
          end else begin
            copy_distance[stream] = limit - $urandom % 8;
          end
          if (copy_distance[stream] > limit || copy_distance[stream] < 1) begin
            copy_distance[stream] = limit;
          end
        end
      end
      if (copy_distance[stream] == 0) begin
        value = 8'h61 + 8'($urandom % 16);
      end else begin
        value = history[stream * HISTORY + ((generated[stream] - copy_distance[stream]) & (HISTORY - 1))];
      end
      copy_left[stream]--;
    end
    history[stream * HISTORY + (generated[stream] & (HISTORY - 1))] = value;
    generated[stream]++;
    return value;
  endfunction

  function automatic logic [7:0] past_byte(int stream, int position);
    return history[stream * HISTORY + (position & (HISTORY - 1))];
  endfunction

  // Beat requests, expanded into the program by one process so that the byte source is compiled once
  localparam int REQUEST_SEGMENT = 0;
  localparam int REQUEST_INTERLEAVED = 1;
  localparam int REQUEST_COPY = 2;
  localparam int REQUEST_RAGGED = 3;
  localparam int REQUESTS = 256;

  int   request_kind [REQUESTS];
  int   request_tag [REQUESTS];
  int   request_streams [REQUESTS];
  int   request_count [REQUESTS];
  logic request_last [REQUESTS];
  int   request_style [REQUESTS];
  int   request_position [REQUESTS];
  int   requests_made = 0;
  int   requests_done = 0;

  task automatic request(int kind, int tag, int streams, int count, logic last, int style, int position);
    int slot;
    if (requests_made - requests_done >= REQUESTS) begin
      fail("beat request queue full");
      return;
    end
    slot = requests_made % REQUESTS;
    request_kind[slot] = kind;
    request_tag[slot] = tag;
    request_streams[slot] = streams;
    request_count[slot] = count;
    request_last[slot] = last;
    request_style[slot] = style;
    request_position[slot] = position;
    requests_made++;
  endtask

  // One segment of a stream in 8-byte beats
  task automatic push_segment(int tag, int count, logic last, int style);
    request(REQUEST_SEGMENT, tag, 1, count, last, style, 0);
  endtask

  // Segments of several streams, one 8-byte beat of each in turn
  task automatic push_interleaved(int first_tag, int streams, int beats, logic last, int style);
    request(REQUEST_INTERLEAVED, first_tag, streams, beats, last, style, 0);
  endtask

  // Bytes of another stream's past, from a position, sent on a stream
  task automatic push_copy(int tag, int source_tag, int position, int count);
    request(REQUEST_COPY, tag, source_tag, count, 1'b0, STYLE_TEXT, position);
  endtask

  // Beats of 0 to 8 bytes on several streams in turn, with random bytes above in_bytes. A quarter of the
  // beats have no bytes, a fifth have in_last, and the last beat of each stream ends its segment.
  task automatic push_ragged(int first_tag, int streams, int beats);
    request(REQUEST_RAGGED, first_tag, streams, beats, 1'b1, STYLE_TEXT, 0);
  endtask

  always @(requests_made) begin
    while (requests_done < requests_made) begin
      int slot;
      int beats;
      int streams;
      int left;
      int position;
      slot = requests_done % REQUESTS;
      streams = request_streams[slot];
      left = request_count[slot];
      position = request_position[slot];
      if (request_kind[slot] == REQUEST_INTERLEAVED) begin
        beats = request_count[slot] * streams;
      end else if (request_kind[slot] == REQUEST_RAGGED) begin
        beats = request_count[slot];
      end else begin
        beats = (left + 7) / 8;
      end
      for (int b = 0; b < beats; b++) begin
        logic [63:0] data;
        int tag;
        int count;
        logic last;
        data = '0;
        if (request_kind[slot] == REQUEST_INTERLEAVED) begin
          tag = request_tag[slot] + b % streams;
          count = 8;
          last = request_last[slot] && b >= beats - streams;
        end else if (request_kind[slot] == REQUEST_RAGGED) begin
          tag = request_tag[slot] + b % streams;
          count = ($urandom % 4 == 0) ? 0 : 1 + $urandom % 8;
          last = ($urandom % 5 == 0) || (request_last[slot] && b >= beats - streams);
          data = {$urandom, $urandom};
        end else begin
          tag = request_tag[slot];
          count = (left > 8) ? 8 : left;
          left -= count;
          last = request_last[slot] && left == 0;
        end
        for (int i = 0; i < count; i++) begin
          if (request_kind[slot] == REQUEST_COPY) begin
            data[8 * i +: 8] = past_byte(streams, position);
            position++;
          end else begin
            data[8 * i +: 8] = next_byte(tag, request_style[slot]);
          end
        end
        push_beat(1, 0, tag, count, last, data);
      end
      requests_done++;
    end
  end

  function automatic logic driver_idle();
    return requests_done == requests_made && program_next >= program_count && !have_beat;
  endfunction

  // Tags first_tag to first_tag + 12 through four lanes and eight slots force a spill of the first
  task automatic push_build(int first_tag, int first_bytes);
    push_segment(first_tag, first_bytes, 1'b1, STYLE_TEXT);
    for (int tag = first_tag + 1; tag < first_tag + 13; tag++) begin
      push_segment(tag, 96, 1'b1, STYLE_TEXT);
    end
  endtask

  // Scenario code resumes just after an edge, so it never races the driver
  task automatic step();
    @(posedge core_clk);
    #0.001;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) step();
  endtask

  task automatic wait_program();
    while (!driver_idle()) begin
      step();
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (!(u_tokens.drained() && u_memory.idle()) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("tokens or chip memory not drained %0d cycles after the last beat", limit));
    end
  endtask

  // Start-up reset of both domains. The pins fall before the first clock edge, so that the asynchronous
  // reset acts on netlists that start from random values. The driver counts the first gap from the
  // second core edge after release.
  task automatic start_up();
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_cycles(16);
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    start_request = 1'b1;
    step();
  endtask

  // Core reset alone, then a configuration beat that must go through at once
  task automatic core_reset();
    int release_cycle;
    int accepted_before;
    $display("NOTE %0t: core reset asserted", $time);
    core_rst_n = 1'b0;
    wait_cycles(2);
    flush_request = 1'b1;
    wait_cycles(1);
    push_config(0, 0, 32);
    wait_cycles(4);
    accepted_before = accepted;
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    while (accepted == accepted_before && core_cycle < release_cycle + 50) begin
      step();
    end
    if (accepted == accepted_before) begin
      fail("no beat accepted within 50 cycles after the core reset ended");
    end else if (last_accept - release_cycle + 1 != ACCESS_EDGE) begin
      fail($sformatf("first beat after the core reset accepted at edge %0d after the pin rose, not %0d", last_accept - release_cycle + 1, ACCESS_EDGE));
    end
  endtask

  // Core reset pulse that ends before the next edge, so the core logic sees the reset only for the two
  // edges of the synchronizer
  task automatic core_pulse();
    int release_cycle;
    int accepted_before;
    $display("NOTE %0t: core reset pulse", $time);
    core_rst_n = 1'b0;
    flush_request = 1'b1;
    #0.4;
    accepted_before = accepted;
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    step();
    push_config(0, 0, 32);
    while (accepted == accepted_before && core_cycle < release_cycle + 50) begin
      step();
    end
    if (accepted == accepted_before) begin
      fail("no beat accepted within 50 cycles after the core reset pulse");
    end else if (last_accept - release_cycle + 1 != ACCESS_EDGE) begin
      fail($sformatf("first beat after the core reset pulse accepted at edge %0d after the pin rose, not %0d", last_accept - release_cycle + 1, ACCESS_EDGE));
    end
  endtask

  task automatic fabric_reset(int cycles);
    $display("NOTE %0t: fabric reset asserted for %0d fabric cycles", $time, cycles);
    fabric_rst_n = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
  endtask

  // Vector files from the model
  task automatic load_stimulus(string path);
    int file;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("missing stimulus %s", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      program_beats[i] = {4'd15, 124'd0};
    end
    $readmemh(path, program_beats);
    count = 0;
    while (count < PROGRAM_DEPTH && program_beats[count][127:124] != 4'd15) begin
      if (program_beats[count][127:124] != 4'd1 && program_beats[count][127:124] != 4'd2) begin
        fail($sformatf("%s line %0d has op %0d", path, count, program_beats[count][127:124]));
      end
      count++;
    end
    program_count = count;
    program_next = 0;
    watchdog_cycles = core_cycle + 200000 + 40 * count;
    $display("NOTE %0d beats from %s", count, path);
  endtask

  // Each case starts from a reset of both domains and must drain before the next
  task automatic run_vectors(string names);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == " ") begin
        if (i > from) begin
          play_case(names.substr(from, i - 1));
        end
        from = i + 1;
      end
    end
  endtask

  task automatic play_case(string name);
    int errors_before;
    errors_before = error_count + u_tokens.error_count + u_memory.error_count;
    $display("NOTE case %s", name);
    load_stimulus({"tests/cases/", name, ".stim.hex"});
    u_tokens.load_expected({"tests/cases/", name, ".expect.hex"});
    if (error_count + u_tokens.error_count + u_memory.error_count > errors_before) begin
      return;
    end
    start_up();
    wait_program();
    wait_drained(50000);
    u_tokens.case_check();
    $display("NOTE case %s: %0d errors", name, error_count + u_tokens.error_count + u_memory.error_count - errors_before);
  endtask

  // Back-pressure burst, out_ready low across segment ends, a stream moved under back-pressure
  task automatic run_backpressure();
    start_up();

    // Burst on random data; the source then pauses so that the lanes catch up with their due cycles
    push_interleaved(1, 4, 100, 1'b0, STYLE_RANDOM);
    while (accepted < 200) begin
      step();
    end
    wait_cycles(100);
    u_tokens.expect_entry_hold();
    out_hold = 1'b1;
    wait_cycles(20);
    out_hold = 1'b0;
    wait_program();
    wait_drained(20000);
    wait_cycles(20);
    push_interleaved(1, 4, 50, 1'b1, STYLE_RANDOM);
    wait_program();
    wait_drained(20000);
    if (u_tokens.latency_after_contention == 0) begin
      fail("no token measured after the back-pressure burst drained");
    end

    // Segment ends of literal data while egress is stalled
    out_hold = 1'b1;
    push_interleaved(1, 4, 13, 1'b1, STYLE_RANDOM);
    wait_cycles(300);
    out_hold = 1'b0;
    wait_program();
    wait_drained(20000);

    // Stream 1 leaves lane 0 by a flush and resumes elsewhere while egress stutters
    out_ready_percent = 60;
    push_interleaved(1, 4, 40, 1'b0, STYLE_TEXT);
    push_interleaved(5, 1, 10, 1'b0, STYLE_TEXT);
    push_interleaved(1, 1, 10, 1'b0, STYLE_TEXT);
    push_interleaved(3, 3, 10, 1'b0, STYLE_TEXT);
    push_interleaved(1, 1, 10, 1'b0, STYLE_TEXT);
    push_segment(1, 5, 1'b1, STYLE_TEXT);
    push_segment(3, 5, 1'b1, STYLE_TEXT);
    push_segment(4, 5, 1'b1, STYLE_TEXT);
    push_segment(5, 5, 1'b1, STYLE_TEXT);
    wait_program();
    out_ready_percent = 100;
    wait_drained(40000);
    if (u_tokens.flush_count < 2) begin
      fail($sformatf("%0d internal flushes, expected the two that move stream 1", u_tokens.flush_count));
    end

    // Matches at distances over 2,048 pass through every FIFO entry while egress stutters
    push_far_matches(6);
    wait_program();
    out_ready_percent = 25;
    push_far_matches_tail(6);
    wait_program();
    out_ready_percent = 100;
    wait_drained(40000);

    reset_before_start(20);
    reset_behind_held_end(25);
  endtask

  // Wait until the request process has expanded every request, so a beat pushed directly lands behind them
  task automatic wait_requests();
    wait (requests_done == requests_made);
  endtask

  // Stream first_tag ends its segment in lane 0 while the next three streams keep lanes 1 to 3 open. Its
  // STREAM_RESET is followed on the next cycle by the start of stream first_tag + 4, which must take lane 0
  // without a checkpoint. The stream then repeats its old bytes, which must come out as a fresh segment.
  task automatic reset_before_start(int first_tag);
    int stream;
    int other;
    stream = first_tag;
    other = first_tag + 4;
    push_interleaved(first_tag, 4, 8, 1'b0, STYLE_RANDOM);
    push_segment(stream, 8, 1'b1, STYLE_RANDOM);
    wait_program();
    wait_cycles(100);

    u_tokens.watch_segment(stream, u_tokens.WATCH_FRESH);
    u_tokens.watch_segment(other, u_tokens.WATCH_FRESH);
    push_config(stream, 2, 0);
    push_segment(other, 16, 1'b1, STYLE_RANDOM);
    wait_requests();
    push_copy(stream, stream, 0, 64);
    push_segment(stream, 8, 1'b1, STYLE_RANDOM);
    for (int tag = first_tag + 1; tag < first_tag + 4; tag++) begin
      push_segment(tag, 8, 1'b1, STYLE_RANDOM);
    end
    wait_program();
    wait_drained(20000);

    if (u_tokens.watch_lane[other] != 0) begin
      fail($sformatf("stream %0d started on lane %0d, the only free lane was 0", other, u_tokens.watch_lane[other]));
    end
  endtask

  // Stream first_tag ends a segment while egress is stalled, so its end token waits in lane 0. After its
  // STREAM_RESET, stream first_tag + 1 opens a segment in lane 0, and the stream's next segment is offered
  // before out_ready rises. That segment must start fresh in another lane after the end token has left.
  task automatic reset_behind_held_end(int first_tag);
    int stream;
    int other;
    int release_cycle;
    stream = first_tag;
    other = first_tag + 1;
    out_hold = 1'b1;
    push_segment(stream, 8, 1'b1, STYLE_RANDOM);
    wait_program();
    wait_cycles(60);

    u_tokens.watch_segment(stream, u_tokens.WATCH_FRESH);
    push_config(stream, 2, 0);
    push_segment(other, 16, 1'b0, STYLE_RANDOM);
    wait_requests();
    push_copy(stream, stream, 0, 8);
    push_segment(stream, 8, 1'b1, STYLE_RANDOM);
    wait_requests();
    wait_cycles(300);

    // The stream's new segment must be waiting at the port, or the case was not reached
    if (!(in_valid && !in_config && in_tag == stream[5:0])) begin
      fail($sformatf("stream %0d's new segment is not offered after 300 cycles of stalled egress (%0d of %0d beats accepted)",
                     stream, accepted, program_count));
    end
    release_cycle = u_tokens.cycle;
    out_hold = 1'b0;
    push_segment(other, 8, 1'b1, STYLE_RANDOM);
    wait_program();
    wait_drained(20000);

    if (u_tokens.watch_previous_end[stream] < release_cycle) begin
      fail($sformatf("end token of stream %0d left at cycle %0d, before out_ready rose at %0d",
                     stream, u_tokens.watch_previous_end[stream], release_cycle));
    end
    if (u_tokens.watch_previous_end[stream] >= u_tokens.watch_open_cycle[stream]) begin
      fail($sformatf("end token of stream %0d left at cycle %0d, its next segment's first token at %0d",
                     stream, u_tokens.watch_previous_end[stream], u_tokens.watch_open_cycle[stream]));
    end
    if (u_tokens.watch_lane[stream] == u_tokens.watch_previous_lane[stream]) begin
      fail($sformatf("stream %0d reopened on lane %0d, the lane that stream %0d took", stream, u_tokens.watch_lane[stream], other));
    end
  endtask

  // Four streams, one beat each in turn: a dictionary of random bytes and a zero run. The zero run
  // fills a single hash bucket, so the dictionary's stamps stay in the banks.
  localparam int FAR_DICTIONARY = 512;
  localparam int FAR_ZEROS = 1704;
  localparam int FAR_CHUNKS = 128;

  logic [7:0] far_dictionary [4][FAR_DICTIONARY];

  task automatic push_far_matches(int first_tag);
    int position;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < FAR_DICTIONARY; i++) begin
        far_dictionary[s][i] = 8'($urandom);
      end
    end
    for (position = 0; position < FAR_DICTIONARY + FAR_ZEROS; position += 8) begin
      for (int s = 0; s < 4; s++) begin
        logic [63:0] data;
        for (int i = 0; i < 8; i++) begin
          data[8 * i +: 8] = (position + i < FAR_DICTIONARY) ? far_dictionary[s][position + i] : 8'd0;
        end
        push_beat(1, 0, first_tag + s, 8, 1'b0, data);
      end
    end
  endtask

  // Chunk k repeats dictionary bytes 4k to 4k+2, so every chunk is one match of length 3 at a distance
  // from 2,089 to 2,216. Skipping byte 4k+3 keeps neighbouring chunks from joining into one match.
  task automatic push_far_matches_tail(int first_tag);
    for (int beat = 0; beat < FAR_CHUNKS * 3 / 8; beat++) begin
      for (int s = 0; s < 4; s++) begin
        logic [63:0] data;
        for (int i = 0; i < 8; i++) begin
          int chunk;
          chunk = (beat * 8 + i) / 3;
          data[8 * i +: 8] = far_dictionary[s][4 * chunk + (beat * 8 + i) % 3];
        end
        push_beat(1, 0, first_tag + s, 8, beat == FAR_CHUNKS * 3 / 8 - 1, data);
      end
    end
  endtask

  // Wait for a spill or fill to reach a beat, in the fabric domain
  task automatic wait_spill_beat(int beat);
    while (!(u_memory.receiving && u_memory.spill_progress >= beat)) begin
      @(posedge fabric_clk);
    end
    #0.2;
  endtask

  task automatic wait_fill_beat(int beat);
    while (!(u_memory.answer_count > 0 && u_memory.fill_progress >= beat)) begin
      @(posedge fabric_clk);
    end
    #0.2;
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    int accepted_before;
    memory_ready_percent = 80;
    memory_fill_delay = 20;
    memory_bubble_percent = 10;
    start_up();

    // Core reset just after an accepted beat
    push_interleaved(1, 4, 30, 1'b0, STYLE_TEXT);
    while (accepted < 40) begin
      step();
    end
    accepted_before = accepted;
    while (accepted == accepted_before) begin
      step();
    end
    #0.1;
    core_reset();

    // Core reset pulse with tokens in every lane's pipeline
    push_interleaved(1, 4, 30, 1'b0, STYLE_TEXT);
    accepted_before = accepted;
    while (accepted < accepted_before + 60) begin
      step();
    end
    #0.1;
    core_pulse();

    // Fabric reset mid-spill, then mid-fill of the same stream
    push_build(10, 2048);
    wait_spill_beat(100);
    fabric_reset(8);
    push_segment(10, 512, 1'b1, STYLE_TEXT);
    wait_fill_beat(100);
    fabric_reset(8);

    // Core reset mid-spill
    push_segment(23, 96, 1'b1, STYLE_TEXT);
    wait_spill_beat(100);
    core_reset();

    // Core reset mid-fill
    push_build(30, 2048);
    push_segment(30, 96, 1'b1, STYLE_TEXT);
    wait_fill_beat(100);
    core_reset();

    // The first fill after it carries bytes that stream 30 held where a stale answer would put them
    push_build(50, 96);
    push_copy(50, 30, 1600, 64);
    push_segment(50, 64, 1'b1, STYLE_TEXT);
    wait_program();
    wait_drained(40000);
    if (u_memory.fills_done < 3) begin
      fail($sformatf("%0d fills completed, the run needs at least 3", u_memory.fills_done));
    end

    spill_tail_reset(24);
    spill_cut_reset(43, 40);

    // A fabric reset shorter than the core's handshake count, so the core side sets the restart
    spill_cut_reset(44, 2);
    if (u_restart.cut_measured < 5) begin
      fail($sformatf("%0d restarts after a fabric reset that cut a command were measured, the run needs 5",
                     u_restart.cut_measured));
    end

    reset_pairs();
  endtask

  // The store is full, so a new stream spills a slot. Chip memory stops taking beats near the end of that
  // spill, so its last beats wait in the link, and a fabric reset then cuts it. The spill must be sent
  // again in full before the fill of the same stream, which must restore its history.
  task automatic spill_tail_reset(int tag);
    int spilled;
    int fills_before;
    fills_before = u_memory.fills_done;
    push_segment(tag, 96, 1'b1, STYLE_TEXT);
    wait_spill_beat(250);
    spilled = u_memory.spill_tag;
    memory_ready_percent = 0;
    repeat (40) @(posedge fabric_clk);
    #0.2;
    if (!(u_memory.receiving && u_memory.spill_progress >= 250 && u_memory.spill_progress < 256 && spill_valid)) begin
      fail($sformatf("spill of stream %0d not held near its end before the fabric reset (beat %0d, spill_valid %b)",
                     spilled, u_memory.spill_progress, spill_valid));
    end
    fabric_reset(8);
    memory_ready_percent = 80;
    wait_program();

    wait_cycles(10);
    u_tokens.watch_segment(spilled, u_tokens.WATCH_HISTORY);
    push_copy(spilled, spilled, generated[spilled] - 64, 48);
    push_segment(spilled, 8, 1'b1, STYLE_TEXT);
    wait_program();
    wait_drained(40000);
    if (u_memory.fills_done == fills_before) begin
      fail($sformatf("stream %0d was not filled after its spill was cut", spilled));
    end
  endtask

  localparam int RESEND_LIMIT = 5000;

  // A new stream spills a slot of the full store, and a fabric reset of the given length cuts that spill at
  // its 100th data beat. The spill must be sent again in full, and the spilled stream's return must be
  // filled and match into its history.
  task automatic spill_cut_reset(int tag, int cycles);
    int spilled;
    int fills_before;
    int lost_before;
    int received_before;
    int waited;
    lost_before = u_memory.spills_lost;
    push_segment(tag, 96, 1'b1, STYLE_TEXT);
    wait_spill_beat(100);
    spilled = u_memory.spill_tag;
    received_before = u_memory.spills_received;
    fabric_reset(cycles);

    // A link that stays down fails here, rather than at the watchdog tens of thousands of cycles later
    waited = 0;
    while (u_memory.spills_received == received_before && waited < RESEND_LIMIT) begin
      step();
      waited++;
    end
    if (u_memory.spills_received == received_before) begin
      fail($sformatf("spill of stream %0d not sent again within %0d cycles after a fabric reset of %0d cycles",
                     spilled, RESEND_LIMIT, cycles));
      return;
    end
    wait_program();
    wait_drained(40000);
    if (u_memory.spills_lost == lost_before) begin
      fail($sformatf("the fabric reset of %0d cycles cut no spill", cycles));
    end

    fills_before = u_memory.fills_done;
    push_return(spilled);
    wait_program();
    wait_drained(40000);
    if (u_memory.fills_done == fills_before) begin
      fail($sformatf("stream %0d was not filled after the fabric reset of %0d cycles cut its spill", spilled, cycles));
    end
  endtask

  localparam int ADDRESS_MAX_LENGTH = 0;
  localparam int ADDRESS_STREAM_RESET = 2;
  localparam int ADDRESS_OPEN_SEGMENT = 3;
  localparam int CHECKER_RING = 8192;

  // Bytes that the port took for a stream, sent again on a stream. The beats are read from the checker's
  // record when they are pushed, so every byte copied must have been accepted by then.
  task automatic push_sent(int tag, int source, int position, int count);
    wait_requests();
    for (int offset = 0; offset < count; offset += 8) begin
      logic [63:0] data;
      int bytes;
      data = '0;
      bytes = (count - offset > 8) ? 8 : count - offset;
      for (int i = 0; i < bytes; i++) begin
        data[8 * i +: 8] = u_tokens.ring_byte[source * CHECKER_RING + ((position + offset + i) & (CHECKER_RING - 1))];
      end
      push_beat(1, 0, tag, bytes, 1'b0, data);
    end
  endtask

  // Each stream repeats 48 of its last 64 bytes in a segment of its own, which must match into its history
  task automatic push_return(int tag);
    u_tokens.watch_segment(tag, u_tokens.WATCH_HISTORY);
    push_sent(tag, tag, u_tokens.sent[tag] - 64, 48);
    push_segment(tag, 8, 1'b1, STYLE_TEXT);
  endtask

  function automatic string command_list(int from);
    string text;
    text = "";
    for (int i = from; i < u_memory.log_count; i++) begin
      text = {text, (i > from) ? ", " : "", u_memory.command_name(u_memory.log_kind[i]),
              $sformatf(" %0d", u_memory.log_tag[i])};
    end
    return (text == "") ? "nothing" : text;
  endfunction

  // Slot word e holds the positions b with (b / 32) mod 128 = e, and spill beat 2e + h carries half h of it
  task automatic check_spilled_image(int tag);
    int base;
    int last;
    int mismatches;
    base = u_tokens.fresh_base[tag];
    last = u_tokens.sent[tag];
    mismatches = 0;
    for (int position = (last - 4096 > base) ? last - 4096 : base; position < last; position++) begin
      int offset;
      int beat;
      logic [7:0] expected;
      logic [7:0] spilled;
      offset = position - base;
      beat = 2 * ((offset / 32) % 128) + (offset % 32) / 16;
      expected = u_tokens.ring_byte[tag * CHECKER_RING + ((flipped("slot_image") ? position + 1 : position) & (CHECKER_RING - 1))];
      spilled = u_memory.store[tag * 256 + beat][8 * (offset % 16) +: 8];
      if (spilled !== expected) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("chip memory holds %02h for byte %0d of stream %0d (spill beat %0d), the stream sent %02h",
                         spilled, offset, tag, beat, expected));
        end
      end
    end
    $display("NOTE stream %0d: spilled image checked for bytes %0d to %0d, %0d differ", tag,
             ((last - 4096 > base) ? last - 4096 : base) - base, last - base - 1, mismatches);
  endtask

  // Four streams return in one group of open segments, so that they take the four lanes. Each repeats 56
  // of its last 64 bytes, which must match into its history.
  task automatic push_group_return(int tag0, int tag1, int tag2, int tag3);
    int tags [4];
    int position [4];
    tags = '{tag0, tag1, tag2, tag3};
    wait_requests();
    for (int s = 0; s < 4; s++) begin
      u_tokens.watch_segment(tags[s], u_tokens.WATCH_HISTORY);
      position[s] = u_tokens.sent[tags[s]] - 64;
    end
    for (int beat = 0; beat < 7; beat++) begin
      for (int s = 0; s < 4; s++) begin
        logic [63:0] data;
        for (int i = 0; i < 8; i++) begin
          data[8 * i +: 8] = u_tokens.ring_byte[tags[s] * CHECKER_RING + ((position[s] + 8 * beat + i) & (CHECKER_RING - 1))];
        end
        push_beat(1, 0, tags[s], 8, beat == 6, data);
      end
    end
  endtask

  // Behind 4,200 random bytes of stream 0, streams 0 to 11 take the lanes and then every slot, in groups of
  // four open segments. Stream 12 is new and takes lane 0, whose stream needs a slot although none is free
  // and chip memory holds nothing: the store must spill stream 0, whose slot was written longest ago, sync,
  // and only then write the checkpoint.
  //
  // Stream 0 then comes back with 512 new random bytes, which spills stream 1, and two groups of restores
  // leave stream 0's slot written longest ago. Stream 1's return then spills stream 0 for its fill into the
  // same slot, and a fabric reset after the spill's last beat, before the fill is answered, makes chip
  // memory lose it. The store must send it again. When stream 0 comes back, its first bytes repeat what its
  // first copy holds where the second differs, so a fill of the first copy gives matches that do not decode.
  // Every stream comes back at least once and must match into its history.
  task automatic run_store_spill();
    int victim;
    int log_from;
    int received;
    memory_spill_delay = 200;
    memory_fill_delay = 20;
    watchdog_cycles = 150000;
    victim = flipped("victim") ? 1 : 0;
    start_up();
    u_tokens.latency_expected = flipped("latency") ? 47 : 48;

    push_segment(0, 4200, 1'b1, STYLE_RANDOM);
    for (int group = 0; group < 3; group++) begin
      push_interleaved(4 * group, 4, 12, 1'b1, STYLE_TEXT);
    end
    wait_program();
    wait_drained(40000);
    if (u_memory.log_count != 0) begin
      fail($sformatf("the spill port carried %s before the store was full", command_list(0)));
    end
    log_from = u_memory.log_count;
    push_segment(12, 96, 1'b1, STYLE_TEXT);
    wait_program();
    wait_drained(40000);
    if (u_memory.log_count - log_from != 2 || u_memory.log_kind[log_from] != 1 || u_memory.log_tag[log_from] != victim
        || u_memory.log_kind[log_from + 1] != 3) begin
      fail($sformatf("for the checkpoint that stream 12's start needs, the spill port carried %s, expected spill %0d, sync 0",
                     command_list(log_from), victim));
    end
    check_spilled_image(victim);

    push_return(0);
    push_segment(0, 512, 1'b1, STYLE_RANDOM);
    wait_program();
    wait_drained(40000);
    push_group_return(2, 3, 4, 5);
    push_group_return(6, 7, 8, 12);
    wait_program();
    wait_drained(40000);
    if (!u_memory.stored[0] || !u_memory.stored[1]) begin
      fail($sformatf("streams 0 and 1 should both have been spilled by now (%s)", command_list(0)));
      return;
    end

    received = u_memory.spills_received;
    push_return(1);
    while (u_memory.spills_received == received) begin
      @(posedge fabric_clk);
    end
    if (u_memory.received_tag != 0) begin
      fail($sformatf("stream 1's fill spilled stream %0d, the slot written longest ago held stream 0", u_memory.received_tag));
    end
    repeat (20) @(posedge fabric_clk);
    #0.2;
    if (!u_memory.spill_waiting(0)) begin
      fail("the spill of stream 0 completed before the fabric reset, so the case was not reached");
    end
    fabric_reset(8);
    wait_program();
    wait_drained(40000);

    u_tokens.watch_segment(0, u_tokens.WATCH_HISTORY);
    push_sent(0, 0, u_tokens.sent[0] - 4160, 48);
    push_sent(0, 0, u_tokens.sent[0] - 64, 48);
    push_segment(0, 8, 1'b1, STYLE_RANDOM);
    for (int tag = 9; tag < 12; tag++) begin
      push_return(tag);
    end
    wait_program();
    wait_drained(40000);
    if (u_memory.spills_lost == 0) begin
      fail("the fabric reset lost no spill in chip memory");
    end
  endtask

  // OPEN_SEGMENT's rules, on streams first to first + 7
  task automatic open_segment_rules(int first);
    push_interleaved(first, 4, 75, 1'b1, STYLE_TEXT);
    push_interleaved(first + 4, 4, 75, 1'b1, STYLE_TEXT);
    wait_program();
    wait_drained(40000);

    // No effect on an open segment, whose MAX_LENGTH stays 4
    wait_requests();
    push_config(0, ADDRESS_MAX_LENGTH, 4);
    push_segment(first + 4, 64, 1'b0, STYLE_TEXT);
    wait_requests();
    push_config(0, ADDRESS_MAX_LENGTH, 32);
    push_config(first + 4, ADDRESS_OPEN_SEGMENT, 0);
    wait_program();
    u_tokens.expect_unbroken(first + 4, flipped("open_effect"));
    push_sent(first + 4, first + 4, u_tokens.sent[first + 4] - 64, 64);
    push_segment(first + 4, 8, 1'b1, STYLE_TEXT);
    wait_program();
    wait_drained(40000);

    // The settings accepted before the write hold, and the data beat sent at once waits for the restore
    push_config(0, ADDRESS_MAX_LENGTH, 5);
    push_config(first, ADDRESS_OPEN_SEGMENT, 0);
    push_config(0, ADDRESS_MAX_LENGTH, 32);
    u_tokens.watch_segment(first, u_tokens.WATCH_HISTORY);
    u_tokens.expect_longest(first, flipped("open_settings") ? 32 : 5);
    push_sent(first, first, u_tokens.sent[first] - 64, 48);
    push_segment(first, 8, 1'b1, STYLE_TEXT);
    wait_program();
    wait_drained(40000);

    // Lanes 1 to 3 run on while lane 0 switches behind the port, and the data beat sent 1,500 cycles later
    // finds the lane ready
    push_interleaved(first + 5, 3, 4, 1'b0, STYLE_TEXT);
    wait_requests();
    push_config(first + 1, ADDRESS_OPEN_SEGMENT, 0);
    push_interleaved(first + 5, 3, 220, 1'b0, STYLE_TEXT);
    u_tokens.expect_announced(first + 1);
    if (flipped("open_ahead")) begin
      u_tokens.expect_announce_wait(first + 1);
    end
    push_return(first + 1);
    push_interleaved(first + 5, 3, 2, 1'b1, STYLE_TEXT);
    wait_program();
    wait_drained(40000);

    // A STREAM_RESET after the write applies from the stream's next segment
    push_config(first + 2, ADDRESS_OPEN_SEGMENT, 0);
    push_config(first + 2, ADDRESS_STREAM_RESET, 0);
    push_return(first + 2);
    if (flipped("open_reset")) begin
      u_tokens.watch_segment(first + 2, u_tokens.WATCH_FRESH);
    end
    wait_program();
    wait_drained(40000);
    u_tokens.watch_segment(first + 2, u_tokens.WATCH_FRESH);
    push_sent(first + 2, first + 2, u_tokens.sent[first + 2] - 64, 48);
    push_segment(first + 2, 8, 1'b1, STYLE_TEXT);
    wait_program();
    wait_drained(40000);
  endtask

  // Four lanes run segments of segment bytes, staggered so that one lane switches at a time. Each switch
  // is announced by OPEN_SEGMENT right after the old segment's in_last, and the new stream's first beat
  // follows after pause rounds of the other three lanes. The lanes' rate is measured from start_round to
  // stop_round, in rounds of one beat for each running lane.
  localparam int PAUSE_ROUNDS = 210;
  localparam int LANE_SWITCHES = 2;

  real announced_rate = 0.0;

  task automatic announced_workload(int segment);
    int lane_tag [4];
    int spare [4];
    int left [4];
    int pause [4];
    int restart [4];
    int switches [4];
    int spare_head;
    int start_index;
    int stop_index;
    int last_pause_end;
    int program_base;
    int accepted_base;
    int round;

    push_interleaved(4, 4, 64, 1'b1, STYLE_TEXT);
    wait_program();
    wait_drained(40000);

    program_base = program_count;
    accepted_base = accepted;
    for (int lane = 0; lane < 4; lane++) begin
      lane_tag[lane] = lane;
      spare[lane] = 4 + lane;
      left[lane] = 2048 * (lane + 1) + 1024;
      pause[lane] = 0;
      restart[lane] = 0;
      switches[lane] = 0;
    end
    spare_head = 0;
    start_index = -1;
    stop_index = -1;
    last_pause_end = -1;
    round = 0;
    while (stop_index < 0 || round < last_pause_end + 150) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pause[lane] > 0) begin
          pause[lane]--;
          continue;
        end

        // A new segment starts with two beats, so that its lane does not wait for the next round
        for (int beat = 0; beat <= restart[lane]; beat++) begin
          left[lane] -= 8;
          push_segment(lane_tag[lane], 8, left[lane] == 0, STYLE_TEXT);
        end
        restart[lane] = 0;
        if (left[lane] == 0) begin
          int next;
          next = spare[spare_head];
          spare[spare_head] = lane_tag[lane];
          spare_head = (spare_head + 1) % 4;
          wait_requests();
          push_config(next, ADDRESS_OPEN_SEGMENT, 0);
          u_tokens.expect_announced(next);
          lane_tag[lane] = next;
          switches[lane]++;
          left[lane] = (switches[lane] < LANE_SWITCHES) ? segment : 1 << 30;
          pause[lane] = flipped("late_announce") ? 0 : PAUSE_ROUNDS;
          restart[lane] = 1;
          last_pause_end = round + PAUSE_ROUNDS;
        end
      end
      // A step of 1 ps lets the simulator settle, which one time step of thousands of rounds would not
      wait_requests();
      #0.001;
      round++;
      if (round == 100) begin
        start_index = program_count - program_base;
      end
      if (stop_index < 0 && switches[0] + switches[1] + switches[2] + switches[3] == 4 * LANE_SWITCHES
          && round == last_pause_end + 100) begin
        stop_index = program_count - program_base;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      push_segment(lane_tag[lane], 8, 1'b1, STYLE_TEXT);
    end
    wait_requests();
    $display("NOTE announced workload: %0d rounds, %0d beats, rate window from beat %0d to %0d", round,
             program_count - program_base, start_index, stop_index);
    watchdog_cycles = core_cycle + 16 * (program_count - program_base) + 100000;

    while (accepted - accepted_base < start_index) begin
      step();
    end
    u_tokens.open_rate_window();
    while (accepted - accepted_base < stop_index) begin
      step();
    end
    u_tokens.close_rate_window();
    wait_program();
    wait_drained(40000);
    u_tokens.check_rate(announced_rate);
  endtask

  task automatic run_open_segment();
    start_up();
    u_tokens.latency_expected = flipped("latency") ? 47 : 48;
    if (flipped("open_bound")) begin
      u_tokens.ready_cycles = 1000;
    end
    open_segment_rules(40);
    start_up();
    announced_workload(8192);
  endtask

  // The example of the specification: literal data at the port's full rate and out_ready low for 100
  // cycles. The backlog must end within BACKLOG_BOUND cycles of out_ready's return, which is 64 cycles for
  // the token FIFO to empty, 54 for the held bytes (38 in the lookahead and two beats in the parser) to
  // enter one a cycle, and 10 for the registers between the FIFO, the port and the entry credit.
  localparam int BACKLOG_BOUND = 64 + 54 + 10;

  // On the repeated data of the last phase a stall of up to about 24 cycles delays no position, because
  // its tokens wait in the merge, and one of 34 cycles or more puts the lane 13 cycles behind, which fills
  // the lookahead and ends the backlog by another path. 28 cycles leave it 5 cycles behind.
  localparam int SHORT_STALL = 28;

  task automatic backlog_phase(int first, int streams, int beats, int stall, int style, int min_on_time);
    int accepted_before;
    accepted_before = accepted;
    push_interleaved(first, streams, beats, 1'b1, style);
    while (accepted < accepted_before + beats * streams / 3) begin
      step();
    end
    for (int s = 0; s < streams; s++) begin
      u_tokens.watch_backlog(first + s);
    end
    out_hold = 1'b1;
    wait_cycles(stall);
    out_hold = 1'b0;
    wait_program();
    wait_drained(40000);
    u_tokens.check_backlog(flipped("backlog_bound") ? 40 : BACKLOG_BOUND, min_on_time);
  endtask

  task automatic run_backlog();
    beat_bytes();
    start_up();
    u_tokens.latency_expected = flipped("latency") ? 47 : 48;
    if (flipped("backlog_hold")) begin
      u_tokens.backlog_hold_cycles = 0;
    end
    backlog_phase(0, 1, 800, 100, STYLE_RANDOM, 500);
    backlog_phase(1, 4, 400, 100, STYLE_RANDOM, 500);

    // Short stall on matches of length 4, with stream 1 alone in lane 0. The lookahead never fills, so
    // the backlog ends only if the lane reports its first overdue cycle. A single stream keeps the other
    // lanes' backlogs from stopping the source, which would drain this lane's backlog as well.
    push_config(0, ADDRESS_MAX_LENGTH, 4);
    backlog_phase(1, 1, 400, SHORT_STALL, STYLE_REPEAT, 400);
  endtask

  // Ragged beats taken at the port, by kind
  int ragged_empty_last = 0;
  int ragged_empty = 0;
  int ragged_partial = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && in_valid && in_ready && !in_config) begin
      if (in_bytes == 4'd0 && in_last && in_data[0]) begin
        ragged_empty_last++;
      end else if (in_bytes == 4'd0 && !in_last && in_data != '0) begin
        ragged_empty++;
      end else if (in_bytes != 4'd0 && in_bytes < 4'd8 && (in_data >> (8 * in_bytes)) != '0) begin
        ragged_partial++;
      end
    end
  end

  localparam int RAGGED_MINIMUM = 20;

  // An empty in_last beat with in_data 1, then beats of 0 to 8 bytes with random bytes above in_bytes
  task automatic beat_bytes();
    int flushes_before;
    int flushes;
    int minimum;
    watchdog_cycles = core_cycle + 150000;
    start_up();

    // Empty in_last beat with byte 0 set, on a fresh stream
    push_segment(1, 8, 1'b0, STYLE_TEXT);
    wait_requests();
    push_beat(1, 0, 1, 0, 1'b1, 64'h1);
    wait_program();
    wait_drained(20000);
    if (u_tokens.last_end_token[1] !== 32'hc1000000) begin
      fail($sformatf("end token of stream 1 after its empty in_last beat with in_data 1 is %08h, expected c1000000",
                     u_tokens.last_end_token[1]));
    end

    // Four streams, one to a lane
    push_ragged(1, 4, 1600);
    wait_program();
    wait_drained(40000);

    // A fifth stream finds every lane open and flushes one, and five streams then share four lanes
    flushes_before = u_tokens.flush_count;
    push_interleaved(1, 4, 1, 1'b0, STYLE_TEXT);
    push_ragged(5, 1, 6);
    push_ragged(1, 5, 100);
    wait_program();
    wait_drained(40000);

    // Coverage of the ragged phases
    minimum = flipped("ragged_count") ? 10000 : RAGGED_MINIMUM;
    flushes = u_tokens.flush_count - flushes_before;
    $display("NOTE ragged beats accepted: %0d empty with in_last and in_data[0] set, %0d empty without in_last, %0d partial, %0d internal flushes",
             ragged_empty_last, ragged_empty, ragged_partial, flushes);
    if (ragged_empty_last < minimum || ragged_empty < minimum || ragged_partial < minimum) begin
      fail($sformatf("the run needs %0d ragged beats of each kind with bytes set above in_bytes", minimum));
    end
    if (flushes < (flipped("ragged_count") ? 1000 : 1)) begin
      fail($sformatf("%0d internal flushes while five streams shared four lanes", flushes));
    end
  endtask

  // Reset pairs: a second reset at each fabric edge of the link's restart after a first one
  localparam int PAIR_EDGES = 30;
  localparam int PAIR_LIMIT = 5000;
  localparam int PAIR_SECOND_CYCLES = 6;
  localparam int PAIR_NEW_TAG = 12;

  // Second resets that fall before the latest edge of the first, k up to 23 after a first reset of 1 cycle
  // and up to 16 after one of 11 cycles
  localparam int PAIR_CHAINS = 41;

  int pairs_run = 0;
  int pairs_failed = 0;

  // Streams 0 to 11 send a segment each in groups of four, and the last group stays open, so the lanes
  // hold streams 8 to 11 and the eight slots hold streams 0 to 7
  task automatic fill_store();
    for (int group = 0; group < 3; group++) begin
      push_interleaved(4 * group, 4, 2, group < 2, STYLE_TEXT);
    end
    wait_program();
    wait_drained(40000);
  endtask

  // The first beat of a new stream needs a lane whose stream must be checkpointed into the full store, so
  // the store spills a slot and syncs before the beat can go in
  task automatic pair_switch(int tag, string pair);
    int log_from;
    int accepted_before;
    int waited;
    int answer_kind;
    pairs_run++;
    log_from = u_memory.log_count;
    accepted_before = accepted;
    push_segment(tag, 8, 1'b1, STYLE_TEXT);
    waited = 0;
    while (accepted == accepted_before && waited < PAIR_LIMIT) begin
      step();
      waited++;
    end
    if (accepted == accepted_before) begin
      fail($sformatf("%s: first beat of stream %0d not accepted within %0d cycles, and the spill port carried %s since the pair",
                     pair, tag, PAIR_LIMIT, command_list(log_from)));
      pairs_failed++;

      // Only a core reset lowers the request again, so it is used to bring a stuck link back for the next pair
      core_reset();
      fill_store();
      return;
    end
    $display("NOTE %0t: %s: first beat of stream %0d accepted after %0d cycles", $time, pair, tag, waited);
    wait_drained(PAIR_LIMIT);
    answer_kind = flipped("pair_sync") ? 2 : 3;
    if (u_memory.log_count - log_from != 2 || u_memory.log_kind[log_from] != 1
        || u_memory.log_kind[log_from + 1] != answer_kind) begin
      fail($sformatf("%s: the switch of stream %0d carried %s on the spill port, expected a spill and a %s",
                     pair, tag, command_list(log_from), u_memory.command_name(answer_kind)));
    end
  endtask

  // The two clocks return to the same phase after this many core cycles
  function automatic int phase_cycles();
    int core_ps;
    int fabric_ps;
    int divisor;
    int other;
    core_ps = int'(core_period_ns * 1000.0);
    fabric_ps = int'(fabric_period_ns * 1000.0);
    divisor = core_ps;
    other = fabric_ps;
    while (other != 0) begin
      int remainder;
      remainder = divisor % other;
      divisor = other;
      other = remainder;
    end
    return fabric_ps / divisor;
  endfunction

  // Every pair starts at the same phase of the two clocks. Otherwise the edge at which the link comes up
  // moves by one from pair to pair, and a sweep in steps of one edge can step over it.
  task automatic align_clocks();
    step();
    while (core_cycle % phase_cycles() != 0) begin
      step();
    end
  endtask

  // The second reset's pin falls 0.3 ns after edge k of fabric_clk following the first release, or 0.3 ns
  // after the release itself for k = 0
  task automatic fabric_pairs(int first_cycles);
    for (int edges = 0; edges <= PAIR_EDGES; edges++) begin
      align_clocks();
      fabric_reset(first_cycles);
      repeat (edges) @(posedge fabric_clk);
      #0.3;
      fabric_reset(PAIR_SECOND_CYCLES);
      step();
      pair_switch(PAIR_NEW_TAG + edges, $sformatf("%0d-cycle fabric reset, second reset %0d edges after its release",
                                                  first_cycles, edges));
    end
  endtask

  // A core reset empties the store, so each pair fills it again before the switch
  task automatic core_pairs();
    for (int edges = 0; edges <= PAIR_EDGES; edges++) begin
      align_clocks();
      fork
        core_reset();
        begin
          @(posedge core_rst_n);
          repeat (edges) @(posedge fabric_clk);
          #0.3;
          fabric_reset(PAIR_SECOND_CYCLES);
        end
      join
      step();
      fill_store();
      pair_switch(PAIR_NEW_TAG, $sformatf("core reset, fabric reset %0d edges after its release", edges));
    end
  endtask

  task automatic reset_pairs();
    watchdog_cycles = core_cycle + 1000000;
    memory_ready_percent = 100;
    memory_fill_delay = 4;
    memory_bubble_percent = 0;
    start_up();
    fill_store();
    fabric_pairs(1);
    core_reset();
    fill_store();
    fabric_pairs(11);
    core_pairs();
    $display("NOTE %0d reset pairs, %0d with a switch that did not complete, %0d restarts measured in a chain",
             pairs_run, pairs_failed, u_restart.chain_measured);
    if (u_restart.chain_measured != PAIR_CHAINS) begin
      fail($sformatf("%0d restarts after a chain of fabric resets were measured, the run needs exactly %0d",
                     u_restart.chain_measured, PAIR_CHAINS));
    end
  endtask

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    while (core_cycle < watchdog_cycles) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog: run not finished after %0d cycles, %0d of %0d beats accepted", watchdog_cycles, accepted, program_count));
    finish_run();
  end

  task automatic finish_run();
    int errors;
    u_tokens.final_check();
    if (!u_memory.idle()) begin
      fail("chip memory has a spill, fill or resend outstanding at the end");
    end
    $display("NOTE %0d cycles, %0d beats, %0d tokens, %0d internal flushes, %0d spills, %0d fills, %0d syncs, %0d spills lost",
             core_cycle, accepted, u_tokens.tokens_seen, u_tokens.flush_count, u_memory.spills_done, u_memory.fills_done,
             u_memory.syncs_done, u_memory.spills_lost);
    $display("FIGURE cycles %0d", core_cycle);
    if (u_tokens.latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", u_tokens.latency_max);
      $display("FIGURE latency_spread_cycles %0d", u_tokens.latency_max - u_tokens.latency_min);
    end
    if (test_name == "restores" && u_tokens.tokens_seen > 0) begin
      if (u_tokens.rate_segments == 0) begin
        fail("no segment of 1,000 bytes or more to measure the lane rate");
      end else begin
        $display("FIGURE lane_rate_between_waits %0.4f", u_tokens.lane_rate_min);
        if (u_tokens.lane_rate_min < 1.0) begin
          fail($sformatf("a lane took %0.4f bytes per cycle between restores", u_tokens.lane_rate_min));
        end
      end
      $display("FIGURE port_held_cycles %0d", u_tokens.port_held_cycles);
      $display("FIGURE rehash_drops %0d", u_tokens.rehash_drops);
    end
    if (test_name == "workload" && u_tokens.tokens_seen > 0) begin
      $display("FIGURE lane_bytes_per_cycle %0.4f", announced_rate);
      if (announced_rate < 1.0) begin
        fail($sformatf("a lane took %0.4f bytes per cycle outside its own switches", announced_rate));
      end
      $display("FIGURE port_held_cycles %0d", u_tokens.port_held_cycles);
    end
    if (test_name == "backlog") begin
      $display("FIGURE backlog_end_cycles %0d", u_tokens.backlog_end_cycles);
      $display("FIGURE backlog_port_cycles %0d", u_tokens.backlog_port_cycles);
    end
    if ((test_name == "restores" || test_name == "store_full" || test_name == "workload") && u_tokens.tokens_seen > 0) begin
      $display("FIGURE restore_cycles %0d", u_tokens.restore_cycles);
      if (u_tokens.restore_cycles > 1500) begin
        fail($sformatf("a segment start waited %0d cycles for its lane", u_tokens.restore_cycles));
      end
    end
    errors = error_count + u_tokens.error_count + u_memory.error_count + u_restart.error_count;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors (bench %0d, tokens %0d, chip memory %0d, restart %0d)", errors, error_count,
               u_tokens.error_count, u_memory.error_count, u_restart.error_count);
    end
    $finish;
  endtask

  // Run selection. It starts 10 ps in, after the checker's own initialization, which it must not race.
  initial begin
    #0.01;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flip=%s", flip));
    void'($urandom(seed));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    $display("NOTE run %s, seed %0d, core period %0.3f ns%s", test_name, seed, core_period_ns,
             (flip == "") ? "" : {", flipped expectation ", flip});
    if (case_name != test_name) begin
      run_vectors(case_name);
    end else begin
      case (test_name)
        "restores": run_vectors("workload");
        "paced": run_vectors("paced_beat16 paced_bubbles paced_pauses");
        "interleave": run_vectors("interleave5 interleave8");
        "store_full": run_vectors("store_full_restore_lru rehash_queues");
        "config_mid": run_vectors("config_midsegment open_segment reset_in_switch");
        "distances": run_vectors("tail_distance4096 distance_1_4096 overlap_runs");
        "spill_fill": run_vectors("spill_fill");
        "backpressure": run_backpressure();
        "resets": run_resets();
        "store_spill": run_store_spill();
        "workload": run_open_segment();
        "backlog": run_backlog();
        default: fail($sformatf("unknown run '%s'", test_name));
      endcase
    end
    finish_run();
  end

endmodule
