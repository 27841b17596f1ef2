// Passive monitor of the spill port's restart after each reset, against the interface's edge counts
module restart_checker (
  input  logic       fabric_clk,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n,

  input  logic       spill_valid,
  input  logic       spill_ready,
  input  logic [1:0] spill_command,
  input  logic       spill_header,
  input  logic       fill_valid,
  input  logic       fill_ready,
  input  logic       fill_last
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 256;
  localparam int SPILL = 1;
  localparam int PRINT_LIMIT = 20;

  // Edges of fabric_clk, counted from the event named
  localparam int FABRIC_RISE_EDGES = 17;
  localparam int FABRIC_FALL_EARLIEST = 24;
  localparam int FABRIC_FALL_LATEST = 25;
  localparam int CORE_RISE_EARLIEST = 23;
  localparam int CLOSE_EDGES = 16;

  // Commands in flight at the port. A core reset abandons the store's commands, so nothing is owed again
  // until the next header.
  int   spill_left;
  int   answers_owed;
  logic spill_unanswered;
  logic abandoned;

  // The restart under way
  logic open;
  logic fabric_kind;
  logic core_kind;
  logic owed;
  logic close_wait;
  logic close_done;
  logic fabric_risen;
  logic core_risen;
  int   fall_edges;
  int   rise_edges;
  int   core_edges;
  int   close_edges;
  int   reset_edges;
  int   cut_measured;

  // A fabric reset alone that falls before the latest edge of the one before it joins that one's chain, and
  // the earliest edge then counts from the chain's first fall
  int   chain_edges;
  int   chain_length;
  int   chain_measured;

  int   error_count;
  string flip;

  initial begin
    spill_left = 0;
    answers_owed = 0;
    spill_unanswered = 1'b0;
    abandoned = 1'b0;
    open = 1'b0;
    fabric_kind = 1'b0;
    core_kind = 1'b0;
    owed = 1'b0;
    close_wait = 1'b0;
    close_done = 1'b0;
    fabric_risen = 1'b1;
    core_risen = 1'b1;
    fall_edges = 0;
    rise_edges = 0;
    core_edges = 0;
    close_edges = 0;
    reset_edges = 0;
    cut_measured = 0;
    chain_edges = 0;
    chain_length = 0;
    chain_measured = 0;
    error_count = 0;
    flip = "";
    void'($value$plusargs("flip=%s", flip));
  end

  task automatic fail(string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) begin
      $display("ERROR %0t: spill port restart: %s", $time, message);
    end
  endtask

  // A reset that falls while the other domain's pin is low starts one restart of both
  always @(negedge fabric_rst_n) begin
    logic chained;
    logic still_owed;
    // A core reset since the last fabric reset ends the chain. The interface leaves that case open, and this
    // keeps the stricter bound.
    chained = core_rst_n === 1'b1 && fabric_kind && !core_kind && !latest_passed();
    if (!chained) begin
      chain_edges = 0;
      chain_length = 0;
    end
    chain_length++;

    // A command that an earlier reset of the chain cut, and that has not been sent again, is still owed
    still_owed = chained && open && owed;

    core_kind = !core_rst_n;
    if (!core_kind) begin
      close_wait = 1'b0;
    end
    open = 1'b1;
    fabric_kind = 1'b1;
    fabric_risen = 1'b0;
    owed = still_owed || (!abandoned && (spill_left > 0 || answers_owed > 0 || spill_unanswered));
    fall_edges = 0;
    spill_left = 0;
    answers_owed = 0;
    spill_unanswered = 1'b0;
  end

  always @(posedge fabric_rst_n) begin
    fabric_risen = 1'b1;
    rise_edges = 0;
    reset_edges = fall_edges;
  end

  always @(negedge core_rst_n) begin
    fabric_kind = !fabric_rst_n;
    if (!fabric_kind) begin
      close_wait = spill_left > 0 || answers_owed > 0;
      close_done = 1'b0;
    end
    open = 1'b1;
    core_kind = 1'b1;
    core_risen = 1'b0;
    owed = 1'b0;
    abandoned = 1'b1;
    spill_unanswered = 1'b0;
  end

  always @(posedge core_rst_n) begin
    core_risen = 1'b1;
    core_edges = 0;
  end

  // Latest edge of a fabric reset alone, from the restart table of the interface
  function automatic logic latest_passed();
    return fabric_risen && rise_edges >= FABRIC_RISE_EDGES && fall_edges >= FABRIC_FALL_LATEST;
  endfunction

  // Earliest edge of the first header, from the restart table of the interface
  function automatic logic early_now();
    logic early;
    int   chain_earliest;
    chain_earliest = (flip == "restart_chain" && chain_length > 1) ? FABRIC_FALL_EARLIEST + 40 : FABRIC_FALL_EARLIEST;
    early = 1'b0;
    if (fabric_kind && (!fabric_risen || rise_edges < FABRIC_RISE_EDGES)) begin
      early = 1'b1;
    end
    if (fabric_kind && !core_kind && chain_edges < chain_earliest) begin
      early = 1'b1;
    end
    if (core_kind && (!core_risen || core_edges < CORE_RISE_EARLIEST)) begin
      early = 1'b1;
    end
    if (core_kind && !fabric_kind && close_wait && (!close_done || close_edges < CLOSE_EDGES)) begin
      early = 1'b1;
    end
    return early;
  endfunction

  function automatic string restart_name();
    if (fabric_kind && core_kind) begin
      return "both resets";
    end
    if (fabric_kind && chain_length > 1) begin
      return $sformatf("a fabric reset of %0d edges, reset %0d of a chain", reset_edges, chain_length);
    end
    return fabric_kind ? $sformatf("a fabric reset of %0d edges", reset_edges) : "a core reset";
  endfunction

  function automatic string edge_list();
    string text;
    text = "";
    if (fabric_kind) begin
      text = fabric_risen ? $sformatf(" edge %0d after fabric_rst_n fell, %0d after it rose", fall_edges, rise_edges)
                          : $sformatf(" edge %0d after fabric_rst_n fell, before it rose", fall_edges);
    end
    if (fabric_kind && !core_kind && chain_length > 1) begin
      text = {text, $sformatf(", %0d after the chain's first fall", chain_edges)};
    end
    if (core_kind) begin
      text = {text, core_risen ? $sformatf(" edge %0d after core_rst_n rose", core_edges) : " core_rst_n low"};
    end
    if (core_kind && !fabric_kind && close_wait) begin
      text = {text, close_done ? $sformatf(", %0d after the close", close_edges) : ", before the close ended"};
    end
    return text;
  endfunction

  always @(posedge fabric_clk) begin
    int latest_fall;
    int latest_rise;

    fall_edges++;
    chain_edges++;
    rise_edges++;
    core_edges++;
    close_edges++;

    // The first header of the restart
    if (open && spill_valid === 1'b1 && spill_header === 1'b1) begin
      if (owed && fabric_kind && !core_kind) begin
        cut_measured++;
      end
      if (fabric_kind && !core_kind && chain_length > 1) begin
        chain_measured++;
      end
      $display("NOTE %0t: first header after %s at%s", $time, restart_name(), edge_list());
      if (early_now()) begin
        fail($sformatf("first header after %s is early, at%s", restart_name(), edge_list()));
      end
      open = 1'b0;
    end

    // A command that a fabric reset alone cut is offered again by the latest edge
    latest_fall = (flip == "restart_late") ? FABRIC_FALL_LATEST - 1 : FABRIC_FALL_LATEST;
    latest_rise = (flip == "restart_late") ? FABRIC_RISE_EDGES - 1 : FABRIC_RISE_EDGES;
    if (open && owed && fabric_kind && !core_kind && fabric_risen && rise_edges >= latest_rise
        && fall_edges >= latest_fall) begin
      fail($sformatf("no header by%s, after %s that cut a command", edge_list(), restart_name()));
      open = 1'b0;
    end

    // Commands in flight
    if (fabric_rst_n) begin
      if (spill_valid === 1'b1 && spill_ready === 1'b1) begin
        if (spill_header) begin
          abandoned = 1'b0;
          if (int'(spill_command) == SPILL) begin
            spill_left = BEATS;
            spill_unanswered = 1'b1;
          end else begin
            answers_owed++;
          end
        end else if (spill_left > 0) begin
          spill_left--;
        end
      end
      if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
        spill_unanswered = 1'b0;
        if (fill_last && answers_owed > 0) begin
          answers_owed--;
        end
      end
      if (close_wait && !close_done && spill_left == 0 && answers_owed == 0) begin
        close_done = 1'b1;
        close_edges = 0;
      end
    end
  end

endmodule
