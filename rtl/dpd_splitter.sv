module dpd_splitter
  import ludlow_dpd_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     stage3_valid,
  input  logic                     stage4_valid,
  input  logic                     stage5_valid,
  input  logic                     stage6_valid,
  input  logic [SAMPLE_WIDTH-1:0]  sample_i,
  input  logic [SAMPLE_WIDTH-1:0]  sample_q,
  input  logic [63:0]              shape_word,
  output logic [DRIVE_WIDTH-1:0]   carrier_drive_i,
  output logic [DRIVE_WIDTH-1:0]   carrier_drive_q,
  output logic [DRIVE_WIDTH-1:0]   peaking_drive_i,
  output logic [DRIVE_WIDTH-1:0]   peaking_drive_q,
  output logic [MEMORY_DEPTH:0][1:0][1:0][DRIVE_DIGIT_BITS-1:0] carrier_digits,
  output logic [MEMORY_DEPTH:0][1:0][1:0][DRIVE_DIGIT_BITS-1:0] peaking_digits
);

  localparam int GAIN_DIGIT_BITS = 3 * ((GAIN_USED_WIDTH + 1) / 2);
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + 2 * ((GAIN_USED_WIDTH + 1) / 2) + 1;
  localparam int DRIVE_SHIFT = 12;

  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic stage7_clk;

  logic [1:0][1:0][DRIVE_WIDTH-1:0] rounded;
  logic [1:0][1:0][DRIVE_WIDTH-1:0] drive;
  logic [1:0][DRIVE_DIGIT_BITS-1:0] drive_i_digits;
  logic [1:0][DRIVE_DIGIT_BITS-1:0] drive_q_digits;
  logic [1:0][DRIVE_DIGIT_BITS-1:0] drive_q_negated_digits;
  logic [1:0][MEMORY_DEPTH:0][1:0][1:0][DRIVE_DIGIT_BITS-1:0] branch_digits;

  dpd_clock_gate u_stage4_gate (
    .clk        (clk),
    .enable     (stage3_valid),
    .test_enable(scan_en),
    .gated_clk  (stage4_clk)
  );

  dpd_clock_gate u_stage5_gate (
    .clk        (clk),
    .enable     (stage4_valid),
    .test_enable(scan_en),
    .gated_clk  (stage5_clk)
  );

  dpd_clock_gate u_stage6_gate (
    .clk        (clk),
    .enable     (stage5_valid),
    .test_enable(scan_en),
    .gated_clk  (stage6_clk)
  );

  dpd_clock_gate u_stage7_gate (
    .clk        (clk),
    .enable     (stage6_valid),
    .test_enable(scan_en),
    .gated_clk  (stage7_clk)
  );

  // b selects the branch (0 carrier, 1 peaking), part 0 is real and 1 imaginary
  for (genvar b = 0; b < 2; b++) begin : g_drive
    logic [GAIN_USED_WIDTH-1:0] gain_i;
    logic [GAIN_USED_WIDTH-1:0] gain_q;
    logic [GAIN_DIGIT_BITS-1:0] gain_i_digits;
    logic [GAIN_DIGIT_BITS-1:0] gain_q_digits;
    logic [GAIN_DIGIT_BITS-1:0] gain_q_negated_digits;

    assign gain_i = shape_word[32*b+GAIN_WIDTH-1 -: GAIN_USED_WIDTH];
    assign gain_q = shape_word[32*b+2*GAIN_WIDTH-1 -: GAIN_USED_WIDTH];

    dpd_booth_encoder #(
      .WIDTH(GAIN_USED_WIDTH)
    ) u_gain_i_encoder (
      .multiplier(gain_i),
      .digits    (gain_i_digits)
    );

    dpd_booth_encoder #(
      .WIDTH(GAIN_USED_WIDTH)
    ) u_gain_q_encoder (
      .multiplier(gain_q),
      .digits    (gain_q_digits)
    );

    dpd_booth_encoder #(
      .WIDTH (GAIN_USED_WIDTH),
      .NEGATE(1'b1)
    ) u_gain_q_negated_encoder (
      .multiplier(gain_q),
      .digits    (gain_q_negated_digits)
    );

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [GAIN_DIGIT_BITS-1:0] stage4_digits_a;
      logic [GAIN_DIGIT_BITS-1:0] stage4_digits_b;
      logic [SAMPLE_WIDTH-1:0]    stage4_sample_i;
      logic [SAMPLE_WIDTH-1:0]    stage4_sample_q;
      logic [PRODUCT_WIDTH-1:0]   tree_sum;
      logic [PRODUCT_WIDTH-1:0]   tree_carry;
      logic [PRODUCT_WIDTH-1:0]   stage5_sum;
      logic [PRODUCT_WIDTH-1:0]   stage5_carry;
      logic [PRODUCT_WIDTH-1:0]   product;
      logic [PRODUCT_WIDTH-1:0]   stage6_product;
      logic [DRIVE_WIDTH-1:0]     stage7_drive;

      // stage 4, real x.i*g.i - x.q*g.q, imaginary x.i*g.q + x.q*g.i
      // every tree keeps its own copy of digits and sample, which synthesis would otherwise merge
      (* keep *)
      always_ff @(posedge stage4_clk) begin
        stage4_digits_a <= (part == 0) ? gain_i_digits : gain_q_digits;
        stage4_digits_b <= (part == 0) ? gain_q_negated_digits : gain_i_digits;
        stage4_sample_i <= sample_i;
        stage4_sample_q <= sample_q;
      end

      // stage 5
      dpd_product_tree #(
        .MULTIPLICAND_WIDTH(SAMPLE_WIDTH),
        .MULTIPLIER_WIDTH  (GAIN_USED_WIDTH)
      ) u_tree (
        .multiplicand_a(stage4_sample_i),
        .digits_a      (stage4_digits_a),
        .multiplicand_b(stage4_sample_q),
        .digits_b      (stage4_digits_b),
        .sum           (tree_sum),
        .carry         (tree_carry)
      );

      always_ff @(posedge stage5_clk) begin
        stage5_sum <= tree_sum;
        stage5_carry <= tree_carry;
      end

      // stage 6
      dpd_prefix_adder #(
        .WIDTH(PRODUCT_WIDTH)
      ) u_adder (
        .a       (stage5_sum),
        .b       (stage5_carry),
        .carry_in(1'b0),
        .sum     (product)
      );

      always_ff @(posedge stage6_clk) begin
        stage6_product <= product;
      end

      // stage 7
      dpd_round_saturate #(
        .IN_WIDTH (PRODUCT_WIDTH),
        .SHIFT    (DRIVE_SHIFT),
        .OUT_WIDTH(DRIVE_WIDTH)
      ) u_round (
        .value (stage6_product),
        .result(rounded[b][part])
      );

      always_ff @(posedge stage7_clk) begin
        stage7_drive <= rounded[b][part];
      end

      assign drive[b][part] = stage7_drive;
    end

    dpd_booth_encoder #(
      .WIDTH(DRIVE_WIDTH)
    ) u_drive_i_encoder (
      .multiplier(rounded[b][0]),
      .digits    (drive_i_digits[b])
    );

    dpd_booth_encoder #(
      .WIDTH(DRIVE_WIDTH)
    ) u_drive_q_encoder (
      .multiplier(rounded[b][1]),
      .digits    (drive_q_digits[b])
    );

    dpd_booth_encoder #(
      .WIDTH (DRIVE_WIDTH),
      .NEGATE(1'b1)
    ) u_drive_q_negated_encoder (
      .multiplier(rounded[b][1]),
      .digits    (drive_q_negated_digits[b])
    );
  end

  // drive digits for every branch tree, products 0 to M-1 take the own drive and product M the other one
  for (genvar b = 0; b < 2; b++) begin : g_branch
    for (genvar k = 0; k <= MEMORY_DEPTH; k++) begin : g_product
      localparam int SOURCE = (k < MEMORY_DEPTH) ? b : 1 - b;

      logic [1:0][1:0][DRIVE_DIGIT_BITS-1:0] stage7_digits;

      (* keep *)
      always_ff @(posedge stage7_clk) begin
        stage7_digits[0][0] <= drive_i_digits[SOURCE];
        stage7_digits[0][1] <= drive_q_negated_digits[SOURCE];
        stage7_digits[1][0] <= drive_i_digits[SOURCE];
        stage7_digits[1][1] <= drive_q_digits[SOURCE];
      end

      assign branch_digits[b][k] = stage7_digits;
    end
  end

  assign carrier_drive_i = drive[0][0];
  assign carrier_drive_q = drive[0][1];
  assign peaking_drive_i = drive[1][0];
  assign peaking_drive_q = drive[1][1];

  assign carrier_digits = branch_digits[0];
  assign peaking_digits = branch_digits[1];

endmodule
