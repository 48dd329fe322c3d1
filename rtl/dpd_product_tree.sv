module dpd_product_tree #(
  parameter int MULTIPLICAND_WIDTH = 12,
  parameter int MULTIPLIER_WIDTH = 14
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]                             multiplicand_a,
  input  logic [3*((MULTIPLIER_WIDTH+1)/2)-1:0]                     digits_a,
  input  logic [MULTIPLICAND_WIDTH-1:0]                             multiplicand_b,
  input  logic [3*((MULTIPLIER_WIDTH+1)/2)-1:0]                     digits_b,
  output logic [MULTIPLICAND_WIDTH+2*((MULTIPLIER_WIDTH+1)/2):0]    sum,
  output logic [MULTIPLICAND_WIDTH+2*((MULTIPLIER_WIDTH+1)/2):0]    carry
);

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int RESULT_WIDTH = MULTIPLICAND_WIDTH + 2 * DIGITS + 1;
  localparam int ROWS = 2 * DIGITS + 2;

  // every row sign enters inverted, which leaves -2^(W+2j) per row to fold into one constant
  localparam longint SIGN_WEIGHT = ((longint'(1) << (2 * DIGITS)) - 1) / 3;
  localparam logic [RESULT_WIDTH-1:0] SIGN_CONSTANT = RESULT_WIDTH'(-(SIGN_WEIGHT << (MULTIPLICAND_WIDTH + 1)));

  logic [1:0][MULTIPLICAND_WIDTH-1:0] multiplicand;
  logic [1:0][DIGITS-1:0][2:0]        digit;
  logic [15:0][RESULT_WIDTH-1:0]      rows;

  assign multiplicand = {multiplicand_b, multiplicand_a};
  assign digit = {digits_b, digits_a};

  // partial products, each digit's negation bit rides in the next row
  for (genvar p = 0; p < 2; p++) begin : g_operand
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [MULTIPLICAND_WIDTH:0] selected;

      dpd_booth_select #(
        .WIDTH(MULTIPLICAND_WIDTH)
      ) u_select (
        .multiplicand(multiplicand[p]),
        .digit       (digit[p][j]),
        .row         (selected)
      );

      if (j == 0) begin : g_first
        assign rows[p*DIGITS] = RESULT_WIDTH'(selected);
      end else begin : g_next
        assign rows[p*DIGITS+j] = (RESULT_WIDTH'(selected) << (2 * j)) | (RESULT_WIDTH'(digit[p][j-1][2]) << (2 * j - 2));
      end
    end
  end

  // last negation bits and the sign constant
  assign rows[2*DIGITS] = (RESULT_WIDTH'(digit[0][DIGITS-1][2]) << (2 * DIGITS - 2)) | SIGN_CONSTANT;
  assign rows[2*DIGITS+1] = RESULT_WIDTH'(digit[1][DIGITS-1][2]) << (2 * DIGITS - 2);

  for (genvar r = ROWS; r < 16; r++) begin : g_unused_row
    assign rows[r] = '0;
  end

  dpd_compressor_tree #(
    .WIDTH(RESULT_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
