module dpd_engine_window
  import ludlow_dpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [127:0]          capture_rdata,
  input  logic                  drive_shift,
  input  logic                  feedback_load,
  input  logic                  error_load,
  input  logic [MEMORY_DEPTH:0] operand_select,
  output logic [16:0]           error_i,
  output logic [16:0]           error_q,
  output logic [13:0]           carrier_drive_i,
  output logic [13:0]           carrier_drive_q,
  output logic [13:0]           peaking_drive_i,
  output logic [13:0]           peaking_drive_q
);

  localparam int DRIVE_PAIR = 2 * DRIVE_WIDTH;

  logic                  history_clk;
  logic                  feedback_clk;
  logic                  error_clk;
  logic                  operand_clk;
  logic                  operand_load;
  logic [31:0]           input_sample;
  logic [31:0]           feedback_sample;
  logic [DRIVE_PAIR-1:0] carrier_history [MEMORY_DEPTH];
  logic [DRIVE_PAIR-1:0] peaking_history [MEMORY_DEPTH];
  logic [DRIVE_PAIR-1:0] carrier_select;
  logic [DRIVE_PAIR-1:0] peaking_select;
  logic [DRIVE_PAIR-1:0] carrier_operand;
  logic [DRIVE_PAIR-1:0] peaking_operand;

  assign operand_load = |operand_select;

  dpd_clock_gate history_gate (
    .clk        (clk),
    .enable     (drive_shift),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  dpd_clock_gate feedback_gate (
    .clk        (clk),
    .enable     (feedback_load),
    .test_enable(scan_en),
    .gated_clk  (feedback_clk)
  );

  dpd_clock_gate error_gate (
    .clk        (clk),
    .enable     (error_load),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  dpd_clock_gate operand_gate (
    .clk        (clk),
    .enable     (operand_load),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  // drive history and input sample, straight from the capture buffer
  always_ff @(posedge history_clk) begin
    carrier_history[0] <= capture_rdata[CAPTURE_CARRIER_LSB +: DRIVE_PAIR];
    peaking_history[0] <= capture_rdata[CAPTURE_PEAKING_LSB +: DRIVE_PAIR];
    for (int k = 1; k < MEMORY_DEPTH; k++) begin
      carrier_history[k] <= carrier_history[k-1];
      peaking_history[k] <= peaking_history[k-1];
    end
    input_sample <= capture_rdata[CAPTURE_INPUT_LSB +: 32];
  end

  always_ff @(posedge feedback_clk) begin
    feedback_sample <= capture_rdata[CAPTURE_FEEDBACK_LSB +: 32];
  end

  // error, 17 bits per component
  always_ff @(posedge error_clk) begin
    error_i <= {input_sample[15], input_sample[15:0]} - {feedback_sample[15], feedback_sample[15:0]};
    error_q <= {input_sample[31], input_sample[31:16]} - {feedback_sample[31], feedback_sample[31:16]};
  end

  // multiplier operand, own drive for the taps and the other branch's drive for the cross gain
  always_comb begin
    carrier_select = operand_select[MEMORY_DEPTH] ? peaking_history[0] : '0;
    peaking_select = operand_select[MEMORY_DEPTH] ? carrier_history[0] : '0;
    for (int k = 0; k < MEMORY_DEPTH; k++) begin
      carrier_select = carrier_select | (operand_select[k] ? carrier_history[k] : '0);
      peaking_select = peaking_select | (operand_select[k] ? peaking_history[k] : '0);
    end
  end

  always_ff @(posedge operand_clk) begin
    carrier_operand <= carrier_select;
    peaking_operand <= peaking_select;
  end

  assign carrier_drive_i = carrier_operand[DRIVE_WIDTH-1:0];
  assign carrier_drive_q = carrier_operand[DRIVE_PAIR-1:DRIVE_WIDTH];
  assign peaking_drive_i = peaking_operand[DRIVE_WIDTH-1:0];
  assign peaking_drive_q = peaking_operand[DRIVE_PAIR-1:DRIVE_WIDTH];

endmodule
