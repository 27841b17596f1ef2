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

  output int           commands,
  output logic         busy
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAMS = 64;
  localparam int BEATS = 256;
  localparam int QUEUE = 4;
  localparam int PRINT_LIMIT = 20;

  logic [127:0] store [STREAMS * BEATS];
  logic         stored [STREAMS];

  // Spill being received
  logic receiving;
  int   spill_tag;
  int   spill_progress;

  // Fill answers, each a copy of the stream taken when its header came
  logic [127:0] answer [QUEUE * BEATS];
  int   answer_tag [QUEUE];
  int   answer_head;
  int   answer_count;
  int   fill_progress;
  int   delay_left;

  // Commands cut by a fabric reset, to be sent again in the same order
  logic [7:0] resend [QUEUE + 1];
  int   resend_count;
  int   resend_seen;

  logic in_reset;
  int   release_edges;
  int   error_count;
  int   spills_done;
  int   fills_done;

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      stored[s] = 1'b0;
    end
    receiving = 1'b0;
    spill_tag = 0;
    spill_progress = 0;
    answer_head = 0;
    answer_count = 0;
    fill_progress = 0;
    delay_left = 0;
    resend_count = 0;
    resend_seen = 0;
    in_reset = 1'b0;
    release_edges = 0;
    error_count = 0;
    spills_done = 0;
    fills_done = 0;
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

  task automatic take_header();
    int command;
    int tag;
    command = int'(spill_data[1:0]);
    tag = int'(spill_data[13:8]);
    commands <= commands + 1;
    if (receiving) begin
      fail($sformatf("header %0h inside the spill of stream %0d at beat %0d", spill_data, spill_tag, spill_progress));
      receiving = 1'b0;
    end
    if ((spill_data & ~128'h3f03) != '0) begin
      fail($sformatf("header %0h has bits set outside the command and tag", spill_data));
    end
    if (resend_seen < resend_count) begin
      if (resend[resend_seen] != {tag[5:0], command[1:0]}) begin
        fail($sformatf("after the fabric reset, command %0d of stream %0d came where command %0d of stream %0d was cut",
                       command, tag, resend[resend_seen][1:0], resend[resend_seen][7:2]));
      end
      resend_seen++;
    end
    case (command)
      1: begin
        receiving = 1'b1;
        spill_tag = tag;
        spill_progress = 0;
      end
      2: begin
        if (!stored[tag]) begin
          fail($sformatf("fill of stream %0d, which chip memory does not hold", tag));
        end
        if (answer_count == QUEUE) begin
          fail("more fills outstanding than the model queues");
        end else begin
          int slot;
          slot = (answer_head + answer_count) % QUEUE;
          for (int beat = 0; beat < BEATS; beat++) begin
            answer[slot * BEATS + beat] = store[tag * BEATS + beat];
          end
          answer_tag[slot] = tag;
          if (answer_count == 0) begin
            delay_left = fill_delay;
            fill_progress = 0;
          end
          answer_count++;
        end
      end
      default: fail($sformatf("header with command %0d", command));
    endcase
  endtask

  task automatic take_spill_data();
    if (!receiving) begin
      fail($sformatf("spill data beat %0h without a header", spill_data));
      return;
    end
    store[spill_tag * BEATS + spill_progress] = spill_data;
    spill_progress++;
    if (spill_progress == BEATS) begin
      receiving = 1'b0;
      stored[spill_tag] = 1'b1;
      spills_done++;
    end
  endtask

  // Remember what a fabric reset cuts, oldest command first
  task automatic cut_commands();
    resend_count = 0;
    resend_seen = 0;
    for (int i = 0; i < answer_count; i++) begin
      int slot;
      slot = (answer_head + i) % QUEUE;
      resend[resend_count] = {answer_tag[slot][5:0], 2'd2};
      resend_count++;
    end
    if (receiving) begin
      resend[resend_count] = {spill_tag[5:0], 2'd1};
      resend_count++;
    end
    receiving = 1'b0;
    spill_progress = 0;
    answer_count = 0;
    fill_progress = 0;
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
        fill_progress++;
        if (fill_progress == BEATS) begin
          answer_head = (answer_head + 1) % QUEUE;
          answer_count--;
          fill_progress = 0;
          fills_done++;
          delay_left = fill_delay;
        end
      end
      if (fill_valid && !fill_ready) begin
        fill_valid <= 1'b1;
      end else if (answer_count > 0 && delay_left == 0 && chance(100 - bubble_percent)) begin
        fill_valid <= 1'b1;
        fill_data <= answer[answer_head * BEATS + fill_progress];
        fill_last <= (fill_progress == BEATS - 1);
      end else begin
        fill_valid <= 1'b0;
        fill_last <= 1'b0;
        if (answer_count > 0 && delay_left > 0) begin
          delay_left--;
        end
      end

      spill_ready <= chance(ready_percent);
      busy <= receiving || answer_count > 0 || (spill_valid && spill_header);
    end
  end

  function automatic logic idle();
    return !receiving && answer_count == 0 && resend_seen == resend_count;
  endfunction

endmodule
