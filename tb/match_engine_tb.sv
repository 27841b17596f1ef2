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
    .commands(link_commands),
    .busy(link_busy)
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

  // Byte sources: random, or text-like with copies from the stream's own past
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
    if (style == STYLE_RANDOM) begin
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
      beats = (request_kind[slot] == REQUEST_INTERLEAVED) ? request_count[slot] * streams : (left + 7) / 8;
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

  task automatic fabric_reset();
    $display("NOTE %0t: fabric reset asserted", $time);
    fabric_rst_n = 1'b0;
    repeat (8) @(posedge fabric_clk);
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
    fabric_reset();
    push_segment(10, 512, 1'b1, STYLE_TEXT);
    wait_fill_beat(100);
    fabric_reset();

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
    fabric_reset();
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
    $display("NOTE %0d cycles, %0d beats, %0d tokens, %0d internal flushes, %0d spills, %0d fills",
             core_cycle, accepted, u_tokens.tokens_seen, u_tokens.flush_count, u_memory.spills_done, u_memory.fills_done);
    $display("FIGURE cycles %0d", core_cycle);
    if (u_tokens.latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", u_tokens.latency_max);
      $display("FIGURE latency_spread_cycles %0d", u_tokens.latency_max - u_tokens.latency_min);
    end
    if (test_name == "workload" && u_tokens.tokens_seen > 0) begin
      if (u_tokens.rate_segments == 0) begin
        fail("no segment of 1,000 bytes or more to measure the lane rate");
      end else begin
        $display("FIGURE lane_bytes_per_cycle %0.4f", u_tokens.lane_rate_min);
        if (u_tokens.lane_rate_min < 1.0) begin
          fail($sformatf("a lane took %0.4f bytes per cycle between restores", u_tokens.lane_rate_min));
        end
      end
      $display("FIGURE port_held_cycles %0d", u_tokens.port_held_cycles);
      $display("FIGURE rehash_drops %0d", u_tokens.rehash_drops);
    end
    if ((test_name == "workload" || test_name == "store_full") && u_tokens.tokens_seen > 0) begin
      $display("FIGURE restore_cycles %0d", u_tokens.restore_cycles);
      if (u_tokens.restore_cycles > 1500) begin
        fail($sformatf("a segment start waited %0d cycles for its lane", u_tokens.restore_cycles));
      end
    end
    errors = error_count + u_tokens.error_count + u_memory.error_count;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors (bench %0d, tokens %0d, chip memory %0d)", errors, error_count, u_tokens.error_count, u_memory.error_count);
    end
    $finish;
  endtask

  // Run selection. It starts 10 ps in, after the checker's own initialization, which it must not race.
  initial begin
    #0.01;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    $display("NOTE run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);
    if (case_name != test_name) begin
      run_vectors(case_name);
    end else begin
      case (test_name)
        "workload": run_vectors("workload");
        "paced": run_vectors("paced_beat16 paced_bubbles paced_pauses");
        "interleave5": run_vectors("interleave5");
        "interleave8": run_vectors("interleave8");
        "partial_word": run_vectors("tail_distance4096");
        "store_full": run_vectors("store_full_restore_lru");
        "config_mid": run_vectors("config_midsegment");
        "distances": run_vectors("distance_1_4096 overlap_runs");
        "spill_fill": run_vectors("spill_fill");
        "backpressure": run_backpressure();
        "resets": run_resets();
        default: fail($sformatf("unknown run '%s'", test_name));
      endcase
    end
    finish_run();
  end

endmodule
