// Token FIFO and the entry credit
//
// Positions may enter stage H only while the free entries exceed the items in
// the stages, so a token always finds room. Once the port has held a token back,
// entry stays held until the FIFO is empty, because the port drains exactly one
// token a cycle and a backlog would otherwise never clear on literal data. The
// oldest token sits in the output register at the pin, and the others wait in
// storage behind it.
module token_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [31:0]  write_data,
  input  logic [4:0]   items_in_flight,
  output logic         entry_allowed,

  output logic         token_valid,
  input  logic         token_ready,
  output logic [31:0]  token_data
);

  localparam int DEPTH = 64;
  localparam int STORAGE = DEPTH - 1;

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  count;
  logic [5:0]  stored;
  logic [6:0]  free_count;
  logic        held;
  logic        empty;
  logic        read;
  logic        output_valid;
  logic        output_load;
  logic        bypass;
  logic        push;
  logic        pop;
  logic [STORAGE-1:0][31:0] entries;
  logic [31:0] head;

  assign empty = (count == 7'd0);
  assign token_valid = output_valid;
  assign read = token_valid && token_ready;
  assign free_count = 7'(DEPTH) - count;
  assign entry_allowed = (!held || empty) && (free_count > {2'd0, items_in_flight});

  // The output register takes the oldest token, straight from stage T when the storage is empty
  assign output_load = !output_valid || read;
  assign pop = output_load && (stored != 6'd0);
  assign bypass = output_load && (stored == 6'd0) && write_valid;
  assign push = write_valid && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      stored <= '0;
      output_valid <= 1'b0;
      held <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 6'(STORAGE - 1)) ? 6'd0 : (write_pointer + 6'd1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == 6'(STORAGE - 1)) ? 6'd0 : (read_pointer + 6'd1);
      end
      count <= count + 7'(write_valid) - 7'(read);
      stored <= stored + 6'(push) - 6'(pop);
      if (output_load) begin
        output_valid <= pop || bypass;
      end
      if (token_valid && !token_ready) begin
        held <= 1'b1;
      end else if (empty) begin
        held <= 1'b0;
      end
    end
  end

  // Storage head, written out so that no pointer value reads past the storage
  always_comb begin
    head = '0;
    for (int e = 0; e < STORAGE; e++) begin
      if (read_pointer == 6'(e)) begin
        head = entries[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      token_data <= head;
    end else if (bypass) begin
      token_data <= write_data;
    end
  end

  // Storage
  for (genvar e = 0; e < STORAGE; e++) begin : gen_entry
    logic entry_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == 6'(e))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[e] = value;
  end

endmodule
