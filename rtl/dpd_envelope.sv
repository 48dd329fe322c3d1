module dpd_envelope
  import ludlow_dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    stage0_valid,
  input  logic                    stage1_valid,
  input  logic [SAMPLE_WIDTH-1:0] sample_i,
  input  logic [SAMPLE_WIDTH-1:0] sample_q,
  output logic [BIN_WIDTH-1:0]    bin
);

  localparam int MAGNITUDE_WIDTH = SAMPLE_WIDTH - 1;
  localparam int POWER_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int BIN_SHIFT = 22;

  logic [1:0][SAMPLE_WIDTH-1:0]    sample;
  logic [1:0][MAGNITUDE_WIDTH-1:0] magnitude;
  logic [1:0][SAMPLE_WIDTH-1:0]    correction;
  logic [15:0][POWER_WIDTH-1:0]    rows;
  logic [POWER_WIDTH-1:0]          partial_sum;
  logic [POWER_WIDTH-1:0]          partial_carry;

  logic                            stage1_clk;
  logic [POWER_WIDTH-1:0]          stage1_sum;
  logic [POWER_WIDTH-1:0]          stage1_carry;
  logic [1:0][SAMPLE_WIDTH-1:0]    stage1_correction;

  logic [POWER_WIDTH-1:0]          final_sum;
  logic [POWER_WIDTH-1:0]          final_carry;
  logic [POWER_WIDTH-1:0]          power;
  logic [BIN_WIDTH-1:0]            bin_next;
  logic                            stage2_clk;

  assign sample = {sample_q, sample_i};

  // ones' complement magnitudes, the square of a negative sample is m^2 + 2m + 1
  for (genvar c = 0; c < 2; c++) begin : g_component
    logic negative;

    assign negative = sample[c][SAMPLE_WIDTH-1];
    assign magnitude[c] = sample[c][MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{negative}};
    assign correction[c] = {magnitude[c] & {MAGNITUDE_WIDTH{negative}}, negative};
  end

  // folded squares, rows i and i + 8 of one square never overlap and share a row
  for (genvar c = 0; c < 2; c++) begin : g_square
    logic [MAGNITUDE_WIDTH-1:0][POWER_WIDTH-1:0] term;

    for (genvar i = 0; i < MAGNITUDE_WIDTH - 1; i++) begin : g_term
      assign term[i] = POWER_WIDTH'({magnitude[c][MAGNITUDE_WIDTH-1:i+1] & {(MAGNITUDE_WIDTH - 1 - i){magnitude[c][i]}}, 1'b0, magnitude[c][i]}) << (2 * i);
    end

    assign term[MAGNITUDE_WIDTH-1] = POWER_WIDTH'(magnitude[c][MAGNITUDE_WIDTH-1]) << (2 * MAGNITUDE_WIDTH - 2);

    for (genvar r = 0; r < 8; r++) begin : g_row
      if (r + 8 < MAGNITUDE_WIDTH) begin : g_shared
        assign rows[8*c+r] = term[r] | term[r+8];
      end else begin : g_single
        assign rows[8*c+r] = term[r];
      end
    end
  end

  dpd_compressor_tree #(
    .WIDTH(POWER_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (partial_sum),
    .carry(partial_carry)
  );

  // stage 1
  dpd_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (stage0_valid),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_sum <= partial_sum;
    stage1_carry <= partial_carry;
    stage1_correction <= correction;
  end

  // stage 2
  dpd_compressor_4to2 #(
    .WIDTH(POWER_WIDTH)
  ) u_correction (
    .in0  (stage1_sum),
    .in1  (stage1_carry),
    .in2  (POWER_WIDTH'(stage1_correction[0])),
    .in3  (POWER_WIDTH'(stage1_correction[1])),
    .sum  (final_sum),
    .carry(final_carry)
  );

  dpd_prefix_adder #(
    .WIDTH(POWER_WIDTH)
  ) u_adder (
    .a       (final_sum),
    .b       (final_carry),
    .carry_in(1'b0),
    .sum     (power)
  );

  assign bin_next = (|power[POWER_WIDTH-1:BIN_SHIFT+BIN_WIDTH]) ? '1 : power[BIN_SHIFT+BIN_WIDTH-1:BIN_SHIFT];

  dpd_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    bin <= bin_next;
  end

endmodule
