// Bucket hash of three bytes, bank in the low two bits
module hash_unit (
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0] byte0,
  input  logic [7:0] byte1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0] byte2,
  output logic [1:0] bank,
  output logic [6:0] row
);

  logic [8:0] hash;

  assign hash = {byte0[2:0], 6'd0} ^ {byte1[5:0], 3'd0} ^ {1'b0, byte2};
  assign bank = hash[1:0];
  assign row = hash[8:2];

endmodule
