module dpd_forward
  import ludlow_dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    run,
  input  logic                    tx_valid,
  input  logic [SAMPLE_WIDTH-1:0] tx_i,
  input  logic [SAMPLE_WIDTH-1:0] tx_q,
  input  logic                    fb_valid,
  input  logic [SAMPLE_WIDTH-1:0] fb_i,
  input  logic [SAMPLE_WIDTH-1:0] fb_q,
  output logic                    carrier_valid,
  output logic [SAMPLE_WIDTH-1:0] carrier_i,
  output logic [SAMPLE_WIDTH-1:0] carrier_q,
  output logic                    peaking_valid,
  output logic [SAMPLE_WIDTH-1:0] peaking_i,
  output logic [SAMPLE_WIDTH-1:0] peaking_q,
  output logic                    shape_read,
  output logic [BIN_WIDTH-1:0]    shape_addr,
  input  logic [63:0]             shape_rdata,
  output logic                    coef_read,
  output logic [BIN_WIDTH-1:0]    coef_addr,
  input  logic                    active_bank,
  input  logic [127:0]            carrier_rdata0,
  input  logic [127:0]            carrier_rdata1,
  input  logic [127:0]            peaking_rdata0,
  input  logic [127:0]            peaking_rdata1,
  output logic                    capture_tx_valid,
  output logic                    capture_fb_valid,
  output logic [127:0]            capture_word,
  output logic                    carrier_clip,
  output logic                    peaking_clip
);

  localparam int LAST_SPLIT_STAGE = 7;

  logic [LAST_SPLIT_STAGE:0]                     tx_valid_stage;
  logic [LAST_SPLIT_STAGE:0]                     fb_valid_stage;
  logic [LAST_SPLIT_STAGE:1]                     tx_stage_clk;
  logic [LAST_SPLIT_STAGE:0][2*SAMPLE_WIDTH-1:0] tx_column;
  logic [LAST_SPLIT_STAGE:0][2*SAMPLE_WIDTH-1:0] fb_column;
  logic [LAST_SPLIT_STAGE:2][BIN_WIDTH-1:0]      bin_column;
  logic [2*SAMPLE_WIDTH-1:0]                     tx_sample;
  logic [2*SAMPLE_WIDTH-1:0]                     fb_sample;

  logic [DRIVE_WIDTH-1:0]                        carrier_drive_i;
  logic [DRIVE_WIDTH-1:0]                        carrier_drive_q;
  logic [DRIVE_WIDTH-1:0]                        peaking_drive_i;
  logic [DRIVE_WIDTH-1:0]                        peaking_drive_q;
  logic [MEMORY_DEPTH:0][1:0][1:0][DRIVE_DIGIT_BITS-1:0] carrier_digits;
  logic [MEMORY_DEPTH:0][1:0][1:0][DRIVE_DIGIT_BITS-1:0] peaking_digits;

  logic                                          carrier_bank;
  logic                                          peaking_bank;
  logic [MEMORY_DEPTH:0][1:0][GAIN_USED_WIDTH-1:0] carrier_gain_read;
  logic [MEMORY_DEPTH:0][1:0][GAIN_USED_WIDTH-1:0] peaking_gain_read;
  logic [MEMORY_DEPTH:0][1:0][GAIN_USED_WIDTH-1:0] carrier_gains;
  logic [MEMORY_DEPTH:0][1:0][GAIN_USED_WIDTH-1:0] peaking_gains;

  logic                                          carrier_result_valid;
  logic [SAMPLE_WIDTH-1:0]                       carrier_result_i;
  logic [SAMPLE_WIDTH-1:0]                       carrier_result_q;
  logic                                          peaking_result_valid;
  logic [SAMPLE_WIDTH-1:0]                       peaking_result_i;
  logic [SAMPLE_WIDTH-1:0]                       peaking_result_q;
  logic                                          output_clear;
  logic                                          carrier_output_clk;
  logic                                          peaking_output_clk;

  // stage 0, pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_stage[0] <= 1'b0;
      fb_valid_stage[0] <= 1'b0;
    end else begin
      tx_valid_stage[0] <= tx_valid && run;
      fb_valid_stage[0] <= fb_valid;
    end
  end

  always_ff @(posedge clk) begin
    tx_sample <= {tx_q, tx_i};
    fb_sample <= {fb_q, fb_i};
  end

  assign tx_column[0] = tx_sample;
  assign fb_column[0] = fb_sample;

  // valid bits up to the capture
  always_ff @(posedge clk) begin
    if (!rst_n || !run)
      tx_valid_stage[LAST_SPLIT_STAGE:1] <= '0;
    else
      tx_valid_stage[LAST_SPLIT_STAGE:1] <= tx_valid_stage[LAST_SPLIT_STAGE-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fb_valid_stage[LAST_SPLIT_STAGE:1] <= '0;
    else
      fb_valid_stage[LAST_SPLIT_STAGE:1] <= fb_valid_stage[LAST_SPLIT_STAGE-1:0];
  end

  // input, feedback and bin columns
  for (genvar s = 1; s <= LAST_SPLIT_STAGE; s++) begin : g_stage
    logic                      fb_clk;
    logic [2*SAMPLE_WIDTH-1:0] tx_value;
    logic [2*SAMPLE_WIDTH-1:0] fb_value;

    dpd_clock_gate u_tx_gate (
      .clk        (clk),
      .enable     (tx_valid_stage[s-1]),
      .test_enable(scan_en),
      .gated_clk  (tx_stage_clk[s])
    );

    dpd_clock_gate u_fb_gate (
      .clk        (clk),
      .enable     (fb_valid_stage[s-1]),
      .test_enable(scan_en),
      .gated_clk  (fb_clk)
    );

    always_ff @(posedge tx_stage_clk[s]) begin
      tx_value <= tx_column[s-1];
    end

    always_ff @(posedge fb_clk) begin
      fb_value <= fb_column[s-1];
    end

    assign tx_column[s] = tx_value;
    assign fb_column[s] = fb_value;

    if (s >= 3) begin : g_bin
      logic [BIN_WIDTH-1:0] bin_value;

      always_ff @(posedge tx_stage_clk[s]) begin
        bin_value <= bin_column[s-1];
      end

      assign bin_column[s] = bin_value;
    end
  end

  // stages 1 and 2
  dpd_envelope u_envelope (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage0_valid(tx_valid_stage[0]),
    .stage1_valid(tx_valid_stage[1]),
    .sample_i    (tx_column[0][SAMPLE_WIDTH-1:0]),
    .sample_q    (tx_column[0][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]),
    .bin         (bin_column[2])
  );

  // the table reads also stop in the first cycle after run falls, before the valid bits have cleared
  assign shape_read = tx_valid_stage[2] && run;
  assign shape_addr = bin_column[2];

  // stages 4 to 7
  dpd_splitter u_splitter (
    .clk            (clk),
    .scan_en        (scan_en),
    .stage3_valid   (tx_valid_stage[3]),
    .stage4_valid   (tx_valid_stage[4]),
    .stage5_valid   (tx_valid_stage[5]),
    .stage6_valid   (tx_valid_stage[6]),
    .sample_i       (tx_column[3][SAMPLE_WIDTH-1:0]),
    .sample_q       (tx_column[3][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]),
    .shape_word     (shape_rdata),
    .carrier_drive_i(carrier_drive_i),
    .carrier_drive_q(carrier_drive_q),
    .peaking_drive_i(peaking_drive_i),
    .peaking_drive_q(peaking_drive_q),
    .carrier_digits (carrier_digits),
    .peaking_digits (peaking_digits)
  );

  assign coef_read = tx_valid_stage[5] && run;
  assign coef_addr = bin_column[5];

  // stage 6, bank select of the read, one kept copy per branch
  (* keep *)
  always_ff @(posedge tx_stage_clk[6]) begin
    carrier_bank <= active_bank;
    peaking_bank <= active_bank;
  end

  // stage 7, top 12 bits of every gain, nothing but the bank select after the SRAMs
  for (genvar k = 0; k <= MEMORY_DEPTH; k++) begin : g_field
    for (genvar c = 0; c < 2; c++) begin : g_component
      localparam int MSB = 32 * k + GAIN_WIDTH * c + GAIN_WIDTH - 1;

      assign carrier_gain_read[k][c] = carrier_bank ? carrier_rdata1[MSB -: GAIN_USED_WIDTH] : carrier_rdata0[MSB -: GAIN_USED_WIDTH];
      assign peaking_gain_read[k][c] = peaking_bank ? peaking_rdata1[MSB -: GAIN_USED_WIDTH] : peaking_rdata0[MSB -: GAIN_USED_WIDTH];
    end
  end

  always_ff @(posedge tx_stage_clk[7]) begin
    carrier_gains <= carrier_gain_read;
    peaking_gains <= peaking_gain_read;
  end

  // capture word
  assign capture_tx_valid = tx_valid_stage[LAST_SPLIT_STAGE];
  assign capture_fb_valid = fb_valid_stage[LAST_SPLIT_STAGE];
  assign capture_word[CAPTURE_INPUT_LSB +: 2*SAMPLE_WIDTH] = tx_column[LAST_SPLIT_STAGE];
  assign capture_word[CAPTURE_CARRIER_LSB +: 2*DRIVE_WIDTH] = {carrier_drive_q, carrier_drive_i};
  assign capture_word[CAPTURE_PEAKING_LSB +: 2*DRIVE_WIDTH] = {peaking_drive_q, peaking_drive_i};
  assign capture_word[CAPTURE_BIN_LSB +: BIN_WIDTH] = bin_column[LAST_SPLIT_STAGE];
  assign capture_word[CAPTURE_FEEDBACK_LSB +: 2*SAMPLE_WIDTH] = fb_column[LAST_SPLIT_STAGE];

  // stages 8 to 11
  dpd_branch u_carrier (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .run      (run),
    .in_valid (tx_valid_stage[LAST_SPLIT_STAGE]),
    .gains    (carrier_gains),
    .digits   (carrier_digits),
    .out_valid(carrier_result_valid),
    .out_i    (carrier_result_i),
    .out_q    (carrier_result_q),
    .clip     (carrier_clip)
  );

  dpd_branch u_peaking (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .run      (run),
    .in_valid (tx_valid_stage[LAST_SPLIT_STAGE]),
    .gains    (peaking_gains),
    .digits   (peaking_digits),
    .out_valid(peaking_result_valid),
    .out_i    (peaking_result_i),
    .out_q    (peaking_result_q),
    .clip     (peaking_clip)
  );

  // stage 12, pin registers, zero whenever invalid
  assign output_clear = !rst_n || !run;

  always_ff @(posedge clk) begin
    if (output_clear) begin
      carrier_valid <= 1'b0;
      peaking_valid <= 1'b0;
    end else begin
      carrier_valid <= carrier_result_valid;
      peaking_valid <= peaking_result_valid;
    end
  end

  dpd_clock_gate u_carrier_output_gate (
    .clk        (clk),
    .enable     (carrier_result_valid || carrier_valid || output_clear),
    .test_enable(scan_en),
    .gated_clk  (carrier_output_clk)
  );

  dpd_clock_gate u_peaking_output_gate (
    .clk        (clk),
    .enable     (peaking_result_valid || peaking_valid || output_clear),
    .test_enable(scan_en),
    .gated_clk  (peaking_output_clk)
  );

  always_ff @(posedge carrier_output_clk) begin
    if (output_clear || !carrier_result_valid) begin
      carrier_i <= '0;
      carrier_q <= '0;
    end else begin
      carrier_i <= carrier_result_i;
      carrier_q <= carrier_result_q;
    end
  end

  always_ff @(posedge peaking_output_clk) begin
    if (output_clear || !peaking_result_valid) begin
      peaking_i <= '0;
      peaking_q <= '0;
    end else begin
      peaking_i <= peaking_result_i;
      peaking_q <= peaking_result_q;
    end
  end

endmodule
