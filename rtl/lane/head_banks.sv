// Hash head banks: 512 buckets of four 16-bit position stamps in four macros
//
// Every bank runs its own read-modify-write. A request reads its row at the
// clock edge, and in the next cycle the bucket is shifted, written back and
// returned as it was before the shift. The macro returns the old row when a read
// meets a write of the same row, so a request that follows one to the same row
// takes the value being written instead. After reset every row is cleared to
// stamp 0 before the first request.
module head_banks (
  input  logic              clk,
  input  logic              rst_n,
  output logic              clear_done,

  input  logic [3:0]        access_valid,
  input  logic [3:0][6:0]   access_row,
  input  logic [3:0][15:0]  access_base,
  input  logic [3:0][3:0]   access_mask,

  output logic [3:0][63:0]  bucket_old
);

  // Clear sequence
  logic [7:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (!clear_count[7]) begin
      clear_count <= clear_count + 8'd1;
    end
  end

  assign clear_done = clear_count[7];

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic        pending_valid;
    logic [6:0]  pending_row;
    logic [15:0] pending_base;
    logic [3:0]  pending_mask;
    logic [2:0]  pending_count;
    logic [3:0][15:0] pending_new;
    logic        bypass_select;
    logic [63:0] written_data;
    logic [63:0] read_data;
    logic [63:0] old_bucket;
    logic [3:0][15:0] old_stamps;
    logic [3:0][15:0] new_stamps;
    logic        write_enable;
    logic [6:0]  write_row;
    logic [63:0] write_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid <= 1'b0;
        bypass_select <= 1'b0;
      end else begin
        pending_valid <= access_valid[b] && (access_mask[b] != 4'd0);
        bypass_select <= pending_valid && (pending_row == access_row[b]);
      end
    end

    always_ff @(posedge clk) begin
      pending_row <= access_row[b];
      pending_base <= access_base[b];
      pending_mask <= access_mask[b];
      written_data <= write_data;
    end

    // Stamps to shift in, newest first, ready before the read data
    always_comb begin
      pending_count = 3'd0;
      pending_new = '0;
      for (int i = 0; i < 4; i++) begin
        if (pending_mask[i]) begin
          for (int j = 3; j > 0; j--) begin
            pending_new[j] = pending_new[j - 1];
          end
          pending_new[0] = pending_base | 16'(i);
          pending_count = pending_count + 3'd1;
        end
      end
    end

    // Read-modify-write
    assign old_bucket = bypass_select ? written_data : read_data;
    assign old_stamps = old_bucket;

    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        new_stamps[slot] = pending_new[slot];
        for (int shift = 1; shift <= 4; shift++) begin
          if ((pending_count == 3'(shift)) && (slot >= shift)) begin
            new_stamps[slot] = old_stamps[slot - shift];
          end
        end
      end
    end

    assign write_enable = pending_valid || !clear_done;
    assign write_row = clear_done ? pending_row : clear_count[6:0];
    assign write_data = clear_done ? new_stamps : 64'd0;
    assign bucket_old[b] = old_bucket;

    sram_128x64_1r1w u_bank (
      .clk(clk),
      .read_enable(access_valid[b]),
      .read_address(access_row[b]),
      .read_data(read_data),
      .write_enable(write_enable),
      .write_address(write_row),
      .write_data(write_data)
    );
  end

endmodule
