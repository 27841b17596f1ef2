// Chip memory behind the spill and fill ports; completes commands in the order given
module chip_memory (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         spill_valid,
  output logic         spill_ready,
  input  logic [127:0] spill_data,
  input  logic         spill_header,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [127:0] fill_data,
  output logic         fill_last,

  input  int           ready_percent,
  input  int           fill_delay,
  input  int           bubble_percent,
  input  int           spill_delay,

  output int           commands,
  output logic         busy
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAMS = 64;
  localparam int BEATS = 256;
  localparam int QUEUE = 4;
  localparam int RECENT = 4;
  localparam int LOG_DEPTH = 1024;
  localparam int PRINT_LIMIT = 20;

  localparam int SPILL = 1;
  localparam int FILL = 2;
  localparam int SYNC = 3;

  logic [127:0] store [STREAMS * BEATS];
  logic         stored [STREAMS];
  logic         lost [STREAMS];

  // Commands taken and not yet completed, oldest at the head. A spill completes spill_delay edges after
  // its last beat, a fill or sync once its answer has been taken in full.
  int           queue_kind [QUEUE];
  int           queue_tag [QUEUE];
  int           queue_beats [QUEUE];
  int           queue_due [QUEUE];
  logic         queue_resent [QUEUE];
  logic [127:0] queue_data [QUEUE * BEATS];
  int           queue_head;
  int           queue_count;
  logic         head_prepared;
  int           delay_left;

  // Views for the testbench
  logic receiving;
  int   spill_tag;
  int   spill_progress;
  int   answer_count;
  int   fill_progress;

  // Commands since the last spill header, which a fabric reset may make the core send again
  int   recent_kind [RECENT];
  int   recent_tag [RECENT];
  logic recent_done [RECENT];
  int   recent_count;

  // Commands that a fabric reset cut, to be sent again in the same order. Completed ones may be skipped.
  int   resend_kind [RECENT + QUEUE];
  int   resend_tag [RECENT + QUEUE];
  logic resend_required [RECENT + QUEUE];
  int   resend_count;
  int   resend_seen;
  logic [127:0] cut_data [BEATS];
  int   cut_tag;
  int   cut_beats;
  int   compare_slot;

  // Every header in order
  int   log_kind [LOG_DEPTH];
  int   log_tag [LOG_DEPTH];
  int   log_count;

  logic in_reset;
  int   release_edges;
  int   edge_count;
  int   error_count;
  int   spills_done;
  int   fills_done;
  int   syncs_done;
  int   spills_lost;
  int   spills_received;
  int   received_tag;

  // +flip=NAME turns one of the checks below around
  string flip = "";

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      stored[s] = 1'b0;
      lost[s] = 1'b0;
    end
    for (int i = 0; i < STREAMS * BEATS; i++) begin
      store[i] = '0;
    end
    queue_head = 0;
    queue_count = 0;
    head_prepared = 1'b0;
    delay_left = 0;
    receiving = 1'b0;
    spill_tag = 0;
    spill_progress = 0;
    answer_count = 0;
    fill_progress = 0;
    recent_count = 0;
    resend_count = 0;
    resend_seen = 0;
    cut_tag = -1;
    cut_beats = 0;
    compare_slot = -1;
    log_count = 0;
    in_reset = 1'b0;
    release_edges = 0;
    edge_count = 0;
    error_count = 0;
    spills_done = 0;
    fills_done = 0;
    syncs_done = 0;
    spills_lost = 0;
    spills_received = 0;
    received_tag = -1;
    void'($value$plusargs("flip=%s", flip));
    commands = 0;
    busy = 1'b0;
    spill_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_last = 1'b0;
  end

  task automatic fail(string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) begin
      $display("ERROR %0t: chip memory: %s", $time, message);
    end
  endtask

  function automatic logic chance(int percent);
    if (percent >= 100) begin
      return 1'b1;
    end
    if (percent <= 0) begin
      return 1'b0;
    end
    return ($urandom % 100) < percent;
  endfunction

  function automatic string command_name(int kind);
    case (kind)
      SPILL: return "spill";
      FILL: return "fill";
      SYNC: return "sync";
      default: return $sformatf("command %0d", kind);
    endcase
  endfunction

  function automatic int slot_of(int index);
    return (queue_head + index) % QUEUE;
  endfunction

  task automatic update_views();
    int tail;
    receiving = 1'b0;
    answer_count = 0;
    for (int i = 0; i < queue_count; i++) begin
      if (queue_kind[slot_of(i)] != SPILL) begin
        answer_count++;
      end
    end
    if (queue_count > 0) begin
      tail = slot_of(queue_count - 1);
      if (queue_kind[tail] == SPILL && queue_beats[tail] < BEATS) begin
        receiving = 1'b1;
        spill_tag = queue_tag[tail];
        spill_progress = queue_beats[tail];
      end
      fill_progress = (queue_kind[queue_head] != SPILL) ? queue_beats[queue_head] : 0;
    end else begin
      fill_progress = 0;
    end
  endtask

  task automatic note_recent(int kind, int tag);
    if (kind == SPILL) begin
      recent_count = 0;
    end
    if (recent_count == RECENT) begin
      for (int i = 1; i < RECENT; i++) begin
        recent_kind[i - 1] = recent_kind[i];
        recent_tag[i - 1] = recent_tag[i];
        recent_done[i - 1] = recent_done[i];
      end
      recent_count--;
    end
    recent_kind[recent_count] = kind;
    recent_tag[recent_count] = tag;
    recent_done[recent_count] = 1'b0;
    recent_count++;
  endtask

  task automatic mark_recent_done(int kind, int tag);
    for (int i = 0; i < recent_count; i++) begin
      if (!recent_done[i] && recent_kind[i] == kind && recent_tag[i] == tag) begin
        recent_done[i] = 1'b1;
        return;
      end
    end
  endtask

  // A command after a fabric reset must repeat the next cut one, and a completed one may be skipped
  task automatic check_resend(int kind, int tag, int slot);
    while (resend_seen < resend_count) begin
      if (resend_kind[resend_seen] == kind && resend_tag[resend_seen] == tag) begin
        resend_seen++;
        if (kind == SPILL && tag == cut_tag) begin
          compare_slot = slot;
        end
        return;
      end
      if (resend_required[resend_seen]) begin
        fail($sformatf("after the fabric reset, %s of stream %0d came where the cut %s of stream %0d must be sent again",
                       command_name(kind), tag, command_name(resend_kind[resend_seen]), resend_tag[resend_seen]));
        resend_seen = resend_count;
        return;
      end
      resend_seen++;
    end
  endtask

  task automatic take_header();
    int kind;
    int tag;
    int slot;
    kind = int'(spill_data[1:0]);
    tag = int'(spill_data[13:8]);
    commands <= commands + 1;
    if (log_count < LOG_DEPTH) begin
      log_kind[log_count] = kind;
      log_tag[log_count] = tag;
      log_count++;
    end
    if (receiving) begin
      fail($sformatf("header %0h inside the spill of stream %0d at beat %0d", spill_data, spill_tag, spill_progress));
      queue_count--;
    end
    if ((spill_data & ~128'h3f03) != '0) begin
      fail($sformatf("header %0h has bits set outside the command and tag", spill_data));
    end
    if (kind == SYNC && tag != ((flip == "sync_tag") ? 1 : 0)) begin
      fail($sformatf("sync header carries tag %0d", tag));
    end
    if (kind < SPILL) begin
      fail($sformatf("header with command %0d", kind));
      update_views();
      return;
    end
    if (queue_count == QUEUE) begin
      fail("more commands outstanding than the model queues");
      update_views();
      return;
    end
    slot = slot_of(queue_count);
    queue_kind[slot] = kind;
    queue_tag[slot] = tag;
    queue_beats[slot] = 0;
    queue_due[slot] = 0;
    queue_resent[slot] = 1'b0;
    queue_count++;
    note_recent(kind, tag);
    compare_slot = -1;
    if (resend_seen < resend_count) begin
      check_resend(kind, tag, slot);
      queue_resent[slot] = (compare_slot == slot);
    end
    if (queue_count == 1) begin
      head_prepared = 1'b0;
    end
    update_views();
  endtask

  task automatic take_spill_data();
    int slot;
    if (!receiving) begin
      fail($sformatf("spill data beat %0h without a header", spill_data));
      return;
    end
    slot = slot_of(queue_count - 1);
    if (compare_slot == slot && queue_beats[slot] < cut_beats && cut_data[queue_beats[slot]] !== spill_data) begin
      fail($sformatf("spill of stream %0d sent again after the fabric reset differs from the cut one at beat %0d",
                     queue_tag[slot], queue_beats[slot]));
      compare_slot = -1;
    end
    queue_data[slot * BEATS + queue_beats[slot]] = spill_data;
    queue_beats[slot]++;
    if (queue_beats[slot] == BEATS) begin
      queue_due[slot] = edge_count + spill_delay;
      spills_received++;
      received_tag = queue_tag[slot];
    end
    update_views();
  endtask

  task automatic pop_head();
    queue_head = (queue_head + 1) % QUEUE;
    queue_count--;
    head_prepared = 1'b0;
    update_views();
  endtask

  // Spills at the head complete in order once their delay has passed
  task automatic complete_spills();
    while (queue_count > 0 && queue_kind[queue_head] == SPILL && queue_beats[queue_head] == BEATS
           && edge_count >= queue_due[queue_head]) begin
      int tag;
      tag = queue_tag[queue_head];
      if (queue_resent[queue_head] && flip == "lose_resent") begin
        $display("NOTE %0t: chip memory drops the spill of stream %0d that was sent again", $time, tag);
      end else begin
        for (int beat = 0; beat < BEATS; beat++) begin
          store[tag * BEATS + beat] = queue_data[queue_head * BEATS + beat];
        end
        stored[tag] = 1'b1;
        lost[tag] = 1'b0;
      end
      mark_recent_done(SPILL, tag);
      spills_done++;
      pop_head();
    end
  endtask

  // A fill's answer is the stream's content once every earlier command has completed
  task automatic prepare_head();
    int tag;
    if (head_prepared || queue_count == 0 || queue_kind[queue_head] == SPILL) begin
      return;
    end
    head_prepared = 1'b1;
    delay_left = fill_delay;
    tag = queue_tag[queue_head];
    if (queue_kind[queue_head] == FILL) begin
      if (lost[tag]) begin
        fail($sformatf("fill of stream %0d gets an older copy: its last spill was cut by a fabric reset and not sent again", tag));
      end else if (!stored[tag]) begin
        fail($sformatf("fill of stream %0d, which chip memory does not hold", tag));
      end
      for (int beat = 0; beat < BEATS; beat++) begin
        queue_data[queue_head * BEATS + beat] = store[tag * BEATS + beat];
      end
    end else begin
      queue_data[queue_head * BEATS] = {8'hc3, 120'd0};
    end
  endtask

  // A fabric reset loses what chip memory has taken and not completed. The commands since the last spill
  // header are listed for sending again: the uncompleted ones must come, and the completed ones may, because
  // their confirmation or answer can have been lost in the link.
  task automatic cut_commands();
    resend_count = 0;
    resend_seen = 0;
    cut_tag = -1;
    cut_beats = 0;
    for (int i = 0; i < recent_count; i++) begin
      resend_kind[resend_count] = recent_kind[i];
      resend_tag[resend_count] = recent_tag[i];
      resend_required[resend_count] = !recent_done[i];
      resend_count++;
    end
    for (int i = 0; i < queue_count; i++) begin
      int slot;
      slot = slot_of(i);
      if (queue_kind[slot] == SPILL) begin
        lost[queue_tag[slot]] = 1'b1;
        spills_lost++;
        if (cut_tag < 0) begin
          cut_tag = queue_tag[slot];
          cut_beats = queue_beats[slot];
          for (int beat = 0; beat < queue_beats[slot]; beat++) begin
            cut_data[beat] = queue_data[slot * BEATS + beat];
          end
          if (flip == "cut_beats" && cut_beats > 0) begin
            cut_data[cut_beats - 1][0] = !cut_data[cut_beats - 1][0];
          end
        end
        $display("NOTE %0t: chip memory loses the spill of stream %0d at beat %0d of %0d", $time, queue_tag[slot],
                 queue_beats[slot], BEATS);
      end
    end
    queue_count = 0;
    head_prepared = 1'b0;
    compare_slot = -1;
    update_views();
  endtask

  always @(negedge fabric_rst_n) begin
    #0.001;
    if (spill_valid !== 1'b0) begin
      fail("spill_valid high just after the fabric reset asserted");
    end
    if (fill_ready !== 1'b0) begin
      fail("fill_ready high just after the fabric reset asserted");
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && (spill_valid !== 1'b0 || fill_ready !== 1'b0)) begin
      fail($sformatf("spill_valid %b, fill_ready %b in fabric reset", spill_valid, fill_ready));
    end
  end

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      if (!in_reset) begin
        cut_commands();
      end
      in_reset = 1'b1;
      release_edges = 0;
      spill_ready <= 1'b0;
      fill_valid <= 1'b0;
      fill_last <= 1'b0;
    end else begin
      edge_count++;

      // The synchronized release comes at the second edge, so the third is the first that may transfer
      if (in_reset) begin
        release_edges++;
        if (release_edges < 3 && (spill_valid !== 1'b0 || fill_ready !== 1'b0)) begin
          fail($sformatf("spill_valid %b, fill_ready %b at edge %0d after the fabric reset pin rose", spill_valid, fill_ready, release_edges));
        end
        if (release_edges == 3) begin
          in_reset = 1'b0;
          if (fill_ready !== 1'b1) begin
            fail("fill_ready low in the first cycle after the fabric reset");
          end
        end
      end

      if (!in_reset && $isunknown({spill_valid, fill_ready})) begin
        fail($sformatf("spill_valid %b, fill_ready %b out of reset", spill_valid, fill_ready));
      end
      // Data beats may carry window bytes that were never written, which a four-state run shows as unknown
      if (spill_valid === 1'b1 && ($isunknown(spill_header) || (spill_header && $isunknown(spill_data)))) begin
        fail($sformatf("spill beat with unknown header: header %b, data %h", spill_header, spill_data));
      end

      // Spill port
      if (spill_valid && spill_ready) begin
        if (spill_header) begin
          take_header();
        end else begin
          take_spill_data();
        end
      end

      // Fill port
      if (fill_valid && fill_ready) begin
        int kind;
        kind = queue_kind[queue_head];
        queue_beats[queue_head]++;
        if (kind == SYNC || queue_beats[queue_head] == BEATS) begin
          mark_recent_done(kind, queue_tag[queue_head]);
          if (kind == SYNC) begin
            syncs_done++;
          end else begin
            fills_done++;
          end
          pop_head();
        end else begin
          update_views();
        end
      end

      complete_spills();
      prepare_head();

      if (fill_valid && !fill_ready) begin
        fill_valid <= 1'b1;
      end else if (head_prepared && delay_left == 0 && chance(100 - bubble_percent)) begin
        fill_valid <= 1'b1;
        fill_data <= queue_data[queue_head * BEATS + queue_beats[queue_head]];
        fill_last <= (queue_kind[queue_head] == SYNC) || (queue_beats[queue_head] == BEATS - 1);
      end else begin
        fill_valid <= 1'b0;
        fill_last <= 1'b0;
        if (head_prepared && delay_left > 0) begin
          delay_left--;
        end
      end

      spill_ready <= chance(ready_percent);
      busy <= queue_count > 0 || (spill_valid && spill_header);
    end
  end

  // A spill of the stream has all its beats and has not completed
  function automatic logic spill_waiting(int tag);
    for (int i = 0; i < queue_count; i++) begin
      if (queue_kind[slot_of(i)] == SPILL && queue_tag[slot_of(i)] == tag && queue_beats[slot_of(i)] == BEATS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic idle();
    logic required_left;
    required_left = 1'b0;
    for (int i = resend_seen; i < resend_count; i++) begin
      required_left |= resend_required[i];
    end
    return queue_count == 0 && !required_left;
  endfunction

endmodule
