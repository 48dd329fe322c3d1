module dpd_branch
  import ludlow_dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    run,
  input  logic                    in_valid,
  input  logic [MEMORY_DEPTH:0][1:0][GAIN_USED_WIDTH-1:0]          gains,
  input  logic [MEMORY_DEPTH:0][1:0][1:0][DRIVE_DIGIT_BITS-1:0]    digits,
  output logic                    out_valid,
  output logic [SAMPLE_WIDTH-1:0] out_i,
  output logic [SAMPLE_WIDTH-1:0] out_q,
  output logic                    clip
);

  localparam int PRODUCT_WIDTH = GAIN_USED_WIDTH + 2 * ((DRIVE_WIDTH + 1) / 2) + 1;
  localparam int HISTORY_WIDTH = PRODUCT_WIDTH + $clog2(MEMORY_DEPTH - 1);
  localparam int SUM_WIDTH = PRODUCT_WIDTH + $clog2(MEMORY_DEPTH + 1);
  localparam int OUTPUT_SHIFT = 8;

  logic stage8_valid;
  logic stage9_valid;
  logic stage10_valid;
  logic stage8_clk;
  logic stage9_clk;
  logic stage10_clk;
  logic history_clk;
  logic stage11_clk;
  logic history_clear;

  logic [MEMORY_DEPTH:0][1:0][PRODUCT_WIDTH-1:0] product;
  logic [1:0][SAMPLE_WIDTH-1:0]                  rounded;
  logic [1:0]                                    saturated;
  logic                                          clip_result;
  logic [1:0][SAMPLE_WIDTH-1:0]                  result;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage10_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage8_valid <= in_valid;
      stage9_valid <= stage8_valid;
      stage10_valid <= stage9_valid;
      out_valid <= stage10_valid;
    end
  end

  dpd_clock_gate u_stage8_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (stage8_clk)
  );

  dpd_clock_gate u_stage9_gate (
    .clk        (clk),
    .enable     (stage8_valid),
    .test_enable(scan_en),
    .gated_clk  (stage9_clk)
  );

  dpd_clock_gate u_stage10_gate (
    .clk        (clk),
    .enable     (stage9_valid),
    .test_enable(scan_en),
    .gated_clk  (stage10_clk)
  );

  // the history must see its clear while the core is in reset or stopped
  assign history_clear = !rst_n || !run;

  dpd_clock_gate u_history_gate (
    .clk        (clk),
    .enable     (stage9_valid || history_clear),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  dpd_clock_gate u_stage11_gate (
    .clk        (clk),
    .enable     (stage10_valid),
    .test_enable(scan_en),
    .gated_clk  (stage11_clk)
  );

  // complex products d * g, real g.i*d.i - g.q*d.q, imaginary g.q*d.i + g.i*d.q
  // the second real operand comes with negated digits, so both trees only add
  for (genvar k = 0; k <= MEMORY_DEPTH; k++) begin : g_product
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [PRODUCT_WIDTH-1:0] tree_sum;
      logic [PRODUCT_WIDTH-1:0] tree_carry;
      logic [PRODUCT_WIDTH-1:0] stage8_sum;
      logic [PRODUCT_WIDTH-1:0] stage8_carry;
      logic [PRODUCT_WIDTH-1:0] full_product;
      logic [PRODUCT_WIDTH-1:0] stage9_product;

      // stage 8
      dpd_product_tree #(
        .MULTIPLICAND_WIDTH(GAIN_USED_WIDTH),
        .MULTIPLIER_WIDTH  (DRIVE_WIDTH)
      ) u_tree (
        .multiplicand_a(gains[k][part]),
        .digits_a      (digits[k][part][0]),
        .multiplicand_b(gains[k][1-part]),
        .digits_b      (digits[k][part][1]),
        .sum           (tree_sum),
        .carry         (tree_carry)
      );

      always_ff @(posedge stage8_clk) begin
        stage8_sum <= tree_sum;
        stage8_carry <= tree_carry;
      end

      // stage 9
      dpd_prefix_adder #(
        .WIDTH(PRODUCT_WIDTH)
      ) u_adder (
        .a       (stage8_sum),
        .b       (stage8_carry),
        .carry_in(1'b0),
        .sum     (full_product)
      );

      always_ff @(posedge stage9_clk) begin
        stage9_product <= full_product;
      end

      assign product[k][part] = stage9_product;
    end
  end

  // stage 10, transposed tap sum, history k holds taps k to M-1 of the earlier samples
  for (genvar part = 0; part < 2; part++) begin : g_tap_sum
    logic [MEMORY_DEPTH-1:1][HISTORY_WIDTH-1:0] history;
    logic [MEMORY_DEPTH-1:1][HISTORY_WIDTH-1:0] history_next;
    logic [SUM_WIDTH-1:0]                       own;
    logic [SUM_WIDTH-1:0]                       cross_term;
    logic [SUM_WIDTH-1:0]                       delayed;
    logic [SUM_WIDTH-1:0]                       partial_sum;
    logic [SUM_WIDTH-1:0]                       partial_carry;
    logic [SUM_WIDTH-1:0]                       total;
    logic [SUM_WIDTH-1:0]                       stage10_total;

    assign history_next[MEMORY_DEPTH-1] = HISTORY_WIDTH'(signed'(product[MEMORY_DEPTH-1][part]));

    for (genvar k = 1; k < MEMORY_DEPTH - 1; k++) begin : g_history_add
      dpd_prefix_adder #(
        .WIDTH(HISTORY_WIDTH)
      ) u_adder (
        .a       (HISTORY_WIDTH'(signed'(product[k][part]))),
        .b       (history[k+1]),
        .carry_in(1'b0),
        .sum     (history_next[k])
      );
    end

    always_ff @(posedge history_clk) begin
      if (history_clear)
        history <= '0;
      else
        history <= history_next;
    end

    assign own = SUM_WIDTH'(signed'(product[0][part]));
    assign cross_term = SUM_WIDTH'(signed'(product[MEMORY_DEPTH][part]));
    assign delayed = SUM_WIDTH'(signed'(history[1]));

    assign partial_sum = own ^ cross_term ^ delayed;
    assign partial_carry = ((own & cross_term) | (own & delayed) | (cross_term & delayed)) << 1;

    dpd_prefix_adder #(
      .WIDTH(SUM_WIDTH)
    ) u_adder (
      .a       (partial_sum),
      .b       (partial_carry),
      .carry_in(1'b0),
      .sum     (total)
    );

    always_ff @(posedge stage10_clk) begin
      stage10_total <= total;
    end

    // stage 11
    dpd_round_saturate #(
      .IN_WIDTH (SUM_WIDTH),
      .SHIFT    (OUTPUT_SHIFT),
      .OUT_WIDTH(SAMPLE_WIDTH)
    ) u_round (
      .value    (stage10_total),
      .result   (rounded[part]),
      .saturated(saturated[part])
    );
  end

  always_ff @(posedge stage11_clk) begin
    result <= rounded;
  end

  // clip flag of each result
  always_ff @(posedge clk) begin
    clip_result <= saturated[0] || saturated[1];
  end

  assign clip = clip_result && out_valid;

  assign out_i = result[0];
  assign out_q = result[1];

endmodule
