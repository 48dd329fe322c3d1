module dpd_booth_encoder #(
  parameter int WIDTH = 14,
  parameter bit NEGATE = 1'b0
) (
  input  logic [WIDTH-1:0]               multiplier,
  output logic [3*((WIDTH+1)/2)-1:0]     digits
);

  localparam int DIGITS = (WIDTH + 1) / 2;

  logic [2*DIGITS:0] window;

  assign window = {(2 * DIGITS)'(signed'(multiplier)), 1'b0};

  // each digit is {negative, double, single}
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0] triplet;

    assign triplet = window[2*j +: 3];
    assign digits[3*j] = triplet[1] ^ triplet[0];
    assign digits[3*j+1] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign digits[3*j+2] = triplet[2] ^ NEGATE;
  end

endmodule
