module dpd_engine_delta
  import ludlow_dpd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic signed [16:0]            error_i,
  input  logic signed [16:0]            error_q,
  input  logic signed [DRIVE_WIDTH-1:0] drive_i,
  input  logic signed [DRIVE_WIDTH-1:0] drive_q,
  input  logic [3:0]                    step,
  output logic                          out_valid,
  output logic signed [17:0]            delta_i,
  output logic signed [17:0]            delta_q
);

  localparam int ERROR_WIDTH = 17;
  localparam int DELTA_WIDTH = 18;
  localparam int PRODUCT_WIDTH = ERROR_WIDTH + 2 * ((DRIVE_WIDTH + 1) / 2) + 1;
  localparam int BASE_SHIFT = 14;

  logic [DRIVE_DIGIT_BITS-1:0] drive_i_digits;
  logic [DRIVE_DIGIT_BITS-1:0] drive_q_digits;
  logic [DRIVE_DIGIT_BITS-1:0] drive_q_negated_digits;

  logic                        multiply_valid;
  logic                        add_valid;
  logic                        round_valid;
  logic                        multiply_clk;
  logic                        add_clk;
  logic                        round_clk;
  logic                        output_clk;
  logic [3:0]                  multiply_step;
  logic [3:0]                  add_step;
  logic [3:0]                  round_step;
  logic [4:0]                  shift;

  logic [1:0][DELTA_WIDTH-1:0] delta_next;
  logic [1:0][DELTA_WIDTH-1:0] delta;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      add_valid <= 1'b0;
      round_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      multiply_valid <= in_valid;
      add_valid <= multiply_valid;
      round_valid <= add_valid;
      out_valid <= round_valid;
    end
  end

  dpd_clock_gate u_multiply_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (multiply_clk)
  );

  dpd_clock_gate u_add_gate (
    .clk        (clk),
    .enable     (multiply_valid),
    .test_enable(scan_en),
    .gated_clk  (add_clk)
  );

  dpd_clock_gate u_round_gate (
    .clk        (clk),
    .enable     (add_valid),
    .test_enable(scan_en),
    .gated_clk  (round_clk)
  );

  dpd_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (round_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  // drive digits are formed ahead of the input register, so the trees see registered digits
  dpd_booth_encoder #(
    .WIDTH(DRIVE_WIDTH)
  ) u_drive_i_encoder (
    .multiplier(drive_i),
    .digits    (drive_i_digits)
  );

  dpd_booth_encoder #(
    .WIDTH(DRIVE_WIDTH)
  ) u_drive_q_encoder (
    .multiplier(drive_q),
    .digits    (drive_q_digits)
  );

  dpd_booth_encoder #(
    .WIDTH (DRIVE_WIDTH),
    .NEGATE(1'b1)
  ) u_drive_q_negated_encoder (
    .multiplier(drive_q),
    .digits    (drive_q_negated_digits)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_step <= step;
  end

  always_ff @(posedge add_clk) begin
    add_step <= multiply_step;
  end

  always_ff @(posedge round_clk) begin
    round_step <= add_step;
  end

  assign shift = 5'(BASE_SHIFT) + 5'(round_step);

  // e * conj(d), real e.i*d.i + e.q*d.q, imaginary e.q*d.i - e.i*d.q
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [ERROR_WIDTH-1:0]      multiplicand_a;
    logic [ERROR_WIDTH-1:0]      multiplicand_b;
    logic [DRIVE_DIGIT_BITS-1:0] digits_a;
    logic [DRIVE_DIGIT_BITS-1:0] digits_b;
    logic [PRODUCT_WIDTH-1:0]    tree_sum;
    logic [PRODUCT_WIDTH-1:0]    tree_carry;
    logic [PRODUCT_WIDTH-1:0]    add_sum;
    logic [PRODUCT_WIDTH-1:0]    add_carry;
    logic [PRODUCT_WIDTH-1:0]    product;
    logic [PRODUCT_WIDTH-1:0]    round_product;
    logic [DELTA_WIDTH-1:0]      shifted;
    logic [PRODUCT_WIDTH-1:0]    sticky_mask;
    logic                        round_up;

    // one kept copy of the operands per tree
    (* keep *)
    always_ff @(posedge multiply_clk) begin
      multiplicand_a <= (part == 0) ? error_i : error_q;
      multiplicand_b <= (part == 0) ? error_q : error_i;
      digits_a <= drive_i_digits;
      digits_b <= (part == 0) ? drive_q_digits : drive_q_negated_digits;
    end

    dpd_product_tree #(
      .MULTIPLICAND_WIDTH(ERROR_WIDTH),
      .MULTIPLIER_WIDTH  (DRIVE_WIDTH)
    ) u_tree (
      .multiplicand_a(multiplicand_a),
      .digits_a      (digits_a),
      .multiplicand_b(multiplicand_b),
      .digits_b      (digits_b),
      .sum           (tree_sum),
      .carry         (tree_carry)
    );

    always_ff @(posedge add_clk) begin
      add_sum <= tree_sum;
      add_carry <= tree_carry;
    end

    dpd_prefix_adder #(
      .WIDTH(PRODUCT_WIDTH)
    ) u_adder (
      .a       (add_sum),
      .b       (add_carry),
      .carry_in(1'b0),
      .sum     (product)
    );

    always_ff @(posedge round_clk) begin
      round_product <= product;
    end

    // round by 2^(14 + step), a negative tie stays at the floor
    assign shifted = DELTA_WIDTH'(signed'(round_product) >>> shift);
    assign sticky_mask = ~({PRODUCT_WIDTH{1'b1}} << (shift - 5'd1));
    assign round_up = round_product[shift-5'd1] & (~round_product[PRODUCT_WIDTH-1] | (|(round_product & sticky_mask)));

    dpd_prefix_adder #(
      .WIDTH(DELTA_WIDTH)
    ) u_increment (
      .a       (shifted),
      .b       ('0),
      .carry_in(round_up),
      .sum     (delta_next[part])
    );
  end

  always_ff @(posedge output_clk) begin
    delta <= delta_next;
  end

  assign delta_i = delta[0];
  assign delta_q = delta[1];

endmodule
