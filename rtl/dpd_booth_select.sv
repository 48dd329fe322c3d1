module dpd_booth_select #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [2:0]       digit,
  output logic [WIDTH:0]   row
);

  logic [WIDTH:0] single;
  logic [WIDTH:0] double;
  logic [WIDTH:0] magnitude;

  assign single = {multiplicand[WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};
  assign magnitude = (single & {(WIDTH + 1){digit[0]}}) | (double & {(WIDTH + 1){digit[1]}});

  // the row sign leaves inverted, the tree adds the folded sign constant
  assign row = {~(magnitude[WIDTH] ^ digit[2]), magnitude[WIDTH-1:0] ^ {WIDTH{digit[2]}}};

endmodule
