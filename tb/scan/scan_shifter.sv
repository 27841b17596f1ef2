// Pattern source and checker for the scan chains of one clock
module scan_shifter #(
  parameter int FIRST = 0,
  parameter int COUNT = 20,
  parameter int CHAINS = 20,
  parameter int PATTERN = 64
) (
  input  logic             clk,
  output logic [COUNT-1:0] scan_in,
  input  logic [COUNT-1:0] scan_out,
  output logic             done,
  output int               errors
);

  localparam int MAX_CYCLES = 1024;

  logic [19:0] table_entries [CHAINS];
  int length [COUNT];
  bit inversion [COUNT];
  bit [MAX_CYCLES-1:0] pattern [COUNT];
  int checked [COUNT];
  int cycles;
  string path;

  initial begin
    done = 1'b0;
    errors = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table: give +chains=FILE");
    end
    $readmemh(path, table_entries);

    cycles = 0;
    for (int k = 0; k < COUNT; k++) begin
      length[k] = table_entries[FIRST + k][15:0];
      inversion[k] = table_entries[FIRST + k][16];
      checked[k] = 0;
      if (length[k] == 0 || length[k] + PATTERN > MAX_CYCLES) begin
        $fatal(1, "chain %0d has length %0d in the table", FIRST + k, length[k]);
      end
      if (length[k] + PATTERN > cycles) begin
        cycles = length[k] + PATTERN;
      end
      for (int bit_index = 0; bit_index < MAX_CYCLES; bit_index++) begin
        pattern[k][bit_index] = $urandom_range(1, 0);
      end
    end

    // Bit n goes in before rising edge n + 1, and leaves the last flop at edge n + length
    for (int k = 0; k < COUNT; k++) begin
      scan_in[k] = pattern[k][0];
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < COUNT; k++) begin
        if (cycle >= length[k]) begin
          if (scan_out[k] === (pattern[k][cycle - length[k]] ^ inversion[k])) begin
            checked[k]++;
          end else begin
            errors++;
            if (errors <= 10) begin
              $error("chain %0d: scan_out is %b after %0d edges, expected %b", FIRST + k, scan_out[k], cycle,
                     pattern[k][cycle - length[k]] ^ inversion[k]);
            end
          end
        end
        scan_in[k] = pattern[k][cycle];
      end
    end

    for (int k = 0; k < COUNT; k++) begin
      $display("CHAIN %0d length %0d inversion %0d bits %0d", FIRST + k, length[k], inversion[k], checked[k]);
    end
    done = 1'b1;
  end

endmodule
