// Spill and fill link between the context store and chip memory
//
// Two asynchronous FIFOs carry spill beats to the fabric clock and fill beats back.
// A request and acknowledge pair keeps the two halves of the link in step across a
// reset of either side: the core drops its request when it is reset or sees the
// acknowledge fall, and the fabric drops the acknowledge when it is reset or, after
// a core reset, once it has padded the spill in flight and discarded the answer
// beats still owed to fills and syncs. Each side clears its FIFO pointers only while
// the other side cannot be reading them, and the link is up only when both agree
// again.
module spill_fill
  import match_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           fabric_clk,
  input  logic           fabric_rst_n,

  // Core side, from the context store
  input  logic           push_valid,
  output logic           push_ready,
  input  logic [127:0]   push_data,
  input  logic           push_header,
  output logic           pop_valid,
  input  logic           pop_ready,
  output logic [127:0]   pop_data,
  output logic           link_up,

  // Fabric side, the north ports
  output logic           spill_valid,
  input  logic           spill_ready,
  output logic [127:0]   spill_data,
  output logic           spill_header,
  input  logic           fill_valid,
  output logic           fill_ready,
  input  logic [127:0]   fill_data,
  input  logic           fill_last
);

  localparam logic [1:0] CMD_SYNC = 2'd3;

  typedef enum logic [1:0] {
    CORE_DOWN,
    CORE_REQUEST,
    CORE_UP
  } core_state_t;

  typedef enum logic [1:0] {
    FABRIC_DOWN,
    FABRIC_UP,
    FABRIC_CLOSING
  } fabric_state_t;

  core_state_t   core_state;
  logic [3:0]    core_count;
  logic          request;
  logic          acknowledge_core;
  logic          core_clear;

  fabric_state_t fabric_state;
  logic [2:0]    fabric_count;
  logic          acknowledge;
  logic          request_fabric;
  logic          request_seen_low;
  logic          fabric_clear;
  logic [8:0]    spill_left;
  logic [1:0]    fills_owed;

  logic          spill_fifo_write_ready;
  logic          spill_fifo_read_valid;
  logic          spill_fifo_read_ready;
  logic [128:0]  spill_fifo_read_data;
  logic          fill_fifo_write_valid;
  logic          fill_fifo_write_ready;
  logic          fill_fifo_read_valid;
  logic [127:0]  fill_fifo_read_data;
  logic          answer_header;
  logic          spill_sent;
  logic          fill_taken;
  logic          port_valid;
  logic [127:0]  port_data;
  logic          port_header;

  // Core half of the handshake
  //
  // The pointers are cleared from count 8 and the request is raised at count 15,
  // so the fabric sees the request fall before the pointers move, and sees them
  // settled at zero before the request rises.
  sync_cell u_acknowledge_sync (
    .clk(core_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_DOWN;
      core_count <= 4'd0;
    end else begin
      case (core_state)
        CORE_DOWN: begin
          if (core_count != 4'd15) begin
            core_count <= core_count + 4'd1;
          end else if (!acknowledge_core) begin
            core_state <= CORE_REQUEST;
          end
        end

        CORE_REQUEST: begin
          if (acknowledge_core) begin
            core_state <= CORE_UP;
          end
        end

        CORE_UP: begin
          if (!acknowledge_core) begin
            core_state <= CORE_DOWN;
            core_count <= 4'd0;
          end
        end

        default: begin
          core_state <= CORE_DOWN;
          core_count <= 4'd0;
        end
      endcase
    end
  end

  // request and acknowledge cross from flops, because a decode of the state
  // could glitch into the other side's synchronizer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= (core_state != CORE_DOWN);
    end
  end

  assign core_clear = (core_state == CORE_DOWN) && core_count[3];
  assign link_up = (core_state == CORE_UP);

  // Fabric half of the handshake
  sync_cell u_request_sync (
    .clk(fabric_clk),
    .data_in(request),
    .data_out(request_fabric)
  );

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_state <= FABRIC_DOWN;
      fabric_count <= 3'd0;
      // The request is watched through a long reset too. Otherwise a core that
      // has seen the acknowledge fall, counted down and raised its request
      // again while we were held in reset would wait for us for good. A low
      // request seen before the reset still counts while the acknowledge has not
      // risen, since the core cannot have seen the link up and waits with its
      // request high.
      request_seen_low <= ((fabric_state == FABRIC_DOWN) || !acknowledge)
                          && (request_seen_low || !request_fabric);
    end else begin
      case (fabric_state)
        FABRIC_DOWN: begin
          if (!request_fabric) begin
            request_seen_low <= 1'b1;
          end
          if (request_seen_low && fabric_count != 3'd7) begin
            fabric_count <= fabric_count + 3'd1;
          end
          if (request_seen_low && fabric_count == 3'd7 && request_fabric) begin
            fabric_state <= FABRIC_UP;
          end
        end

        FABRIC_UP: begin
          if (!request_fabric) begin
            fabric_state <= FABRIC_CLOSING;
          end
        end

        FABRIC_CLOSING: begin
          if (spill_left == 9'd0 && fills_owed == 2'd0) begin
            fabric_state <= FABRIC_DOWN;
            fabric_count <= 3'd0;
          end
        end

        default: begin
          fabric_state <= FABRIC_DOWN;
          fabric_count <= 3'd0;
        end
      endcase
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= (fabric_state != FABRIC_DOWN);
    end
  end

  assign fabric_clear = (fabric_state == FABRIC_DOWN) && request_seen_low;

  // Spill FIFO, core to fabric
  async_fifo #(
    .WIDTH(129),
    .ADDRESS_BITS(3)
  ) u_spill_fifo (
    .write_clk(core_clk),
    .write_clear(core_clear),
    .write_valid(push_valid && link_up),
    .write_ready(spill_fifo_write_ready),
    .write_data({push_header, push_data}),
    .read_clk(fabric_clk),
    .read_clear(fabric_clear),
    .read_valid(spill_fifo_read_valid),
    .read_ready(spill_fifo_read_ready),
    .read_data(spill_fifo_read_data)
  );

  assign push_ready = link_up && spill_fifo_write_ready;

  // Fill FIFO, fabric to core
  async_fifo #(
    .WIDTH(128),
    .ADDRESS_BITS(3)
  ) u_fill_fifo (
    .write_clk(fabric_clk),
    .write_clear(fabric_clear),
    .write_valid(fill_fifo_write_valid),
    .write_ready(fill_fifo_write_ready),
    .write_data(fill_data),
    .read_clk(core_clk),
    .read_clear(core_clear),
    .read_valid(fill_fifo_read_valid),
    .read_ready(pop_ready && link_up),
    .read_data(fill_fifo_read_data)
  );

  assign pop_valid = link_up && fill_fifo_read_valid;
  assign pop_data = fill_fifo_read_data;

  // Spill port
  //
  // The port is driven from a register on the fabric clock, so no path runs from
  // the FIFO's words, which are written on the core clock, to the pins. A beat in
  // the register when the link goes down is dropped: it has not been sent, and the
  // store sends its command again. While closing after a core reset, the port sends
  // zero beats until the spill in flight has its 256 data beats, and nothing is read
  // from the FIFO. The FIFO's read pointer is seen by the core, so its enable is
  // formed from flops only and not from the reset, which asserts between edges;
  // a beat read at the edge that first sees the reset is dropped with the
  // register.
  assign spill_fifo_read_ready = (fabric_state == FABRIC_UP) && (!port_valid || spill_ready);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      port_valid <= 1'b0;
    end else if (fabric_state != FABRIC_UP) begin
      port_valid <= 1'b0;
    end else if (!port_valid || spill_ready) begin
      port_valid <= spill_fifo_read_valid;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (spill_fifo_read_ready) begin
      port_header <= spill_fifo_read_data[128];
      port_data <= spill_fifo_read_data[127:0];
    end
  end

  always_comb begin
    spill_valid = 1'b0;
    spill_data = '0;
    spill_header = 1'b0;
    if (fabric_state == FABRIC_UP) begin
      spill_valid = port_valid;
      spill_data = port_data;
      spill_header = port_valid && port_header;
    end else if (fabric_state == FABRIC_CLOSING) begin
      spill_valid = (spill_left != 9'd0);
    end
  end

  // The port's valid and ready are closed by the reset before the state register
  // sees it, so a beat counts as gone only with the reset released
  assign spill_sent = spill_valid && spill_ready && fabric_rst_n;

  // Fill port
  //
  // Outside FABRIC_UP every fill beat is taken and dropped, so a reply that a reset
  // cut short is drained up to fill_last and never reaches the core. The FIFO's
  // word and write pointer are read by the core and have no reset, so their
  // enable is formed from the state and not from the reset, which asserts
  // between edges. At the edge that first sees the reset, the port's ready is
  // already low, and the FIFO may take the beat that chip memory holds there.
  assign fill_ready = (fabric_state == FABRIC_UP) ? fill_fifo_write_ready : 1'b1;
  assign fill_fifo_write_valid = fill_valid && (fabric_state == FABRIC_UP);
  assign fill_taken = fill_valid && fill_ready && fabric_rst_n;

  // Commands in flight. A fill is answered by 256 beats and a sync by one, each
  // answer ending with fill_last.
  assign answer_header = spill_sent && spill_header
                         && ((spill_data[1:0] == CMD_FILL) || (spill_data[1:0] == CMD_SYNC));

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      spill_left <= 9'd0;
      fills_owed <= 2'd0;
    end else begin
      if (spill_sent) begin
        if (spill_header && spill_data[1:0] == CMD_SPILL) begin
          spill_left <= 9'd256;
        end else if (!spill_header && spill_left != 9'd0) begin
          spill_left <= spill_left - 9'd1;
        end
      end
      case ({answer_header, fill_taken && fill_last})
        2'b10: fills_owed <= fills_owed + 2'd1;
        2'b01: fills_owed <= (fills_owed != 2'd0) ? fills_owed - 2'd1 : 2'd0;
        default: fills_owed <= fills_owed;
      endcase
    end
  end

endmodule
