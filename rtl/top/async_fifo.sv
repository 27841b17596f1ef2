// Asynchronous FIFO with Gray pointers; each side clears its own pointers
module async_fifo #(
  parameter int WIDTH = 129,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_clear,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0]      memory [DEPTH];
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] read_binary_next;

  // Write side
  assign write_ready = (write_gray != {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1],
                                       read_gray_synced[ADDRESS_BITS-2:0]});
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_valid && write_ready) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // Read side
  assign read_valid = (read_gray != write_gray_synced);
  assign read_data = memory[read_binary[ADDRESS_BITS-1:0]];
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_valid && read_ready) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Pointer synchronizers
  for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : g_sync
    sync_cell u_write_pointer_sync (
      .clk(read_clk),
      .data_in(write_gray[bit_index]),
      .data_out(write_gray_synced[bit_index])
    );

    sync_cell u_read_pointer_sync (
      .clk(write_clk),
      .data_in(read_gray[bit_index]),
      .data_out(read_gray_synced[bit_index])
    );
  end

endmodule
