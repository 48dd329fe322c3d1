module dpd_compressor_4to2 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] pair_low;
  logic [WIDTH-1:0] pair_high;
  logic [WIDTH-1:0] parity;
  logic [WIDTH-1:0] transfer;
  logic [WIDTH-1:0] transfer_in;
  logic [WIDTH-1:0] carry_out;

  assign pair_low = in0 ^ in1;
  assign pair_high = in2 ^ in3;
  assign parity = pair_low ^ pair_high;

  // the transfer to the next bit does not depend on its own input, so no carry ripples
  assign transfer = (pair_low & in2) | (~pair_low & in0);
  assign transfer_in = transfer << 1;

  assign sum = parity ^ transfer_in;
  assign carry_out = (parity & transfer_in) | (~parity & in3);
  assign carry = carry_out << 1;

endmodule
