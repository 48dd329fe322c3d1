module dpd_engine_rmw
  import ludlow_dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [127:0]            read_data,
  input  logic                    raw_load,
  input  logic                    merge_load,
  input  logic                    forward,
  input  logic [MEMORY_DEPTH-1:0] add_field,
  input  logic                    hold_load,
  input  logic [17:0]             delta_i,
  input  logic [17:0]             delta_q,
  output logic [127:0]            write_data
);

  localparam int WORD_WIDTH = 32 * (MEMORY_DEPTH + 1);
  localparam int CROSS_LSB = 32 * MEMORY_DEPTH;

  logic                  raw_clk;
  logic                  merge_clk;
  logic                  write_clk;
  logic                  hold_clk;
  logic                  add_load;
  logic [WORD_WIDTH-1:0] raw_word;
  logic [WORD_WIDTH-1:0] merged_word;
  logic [WORD_WIDTH-1:0] updated_word;
  logic [WORD_WIDTH-1:0] write_word;
  logic [17:0]           cross_i;
  logic [17:0]           cross_q;

  function automatic logic [15:0] saturating_add(input logic [15:0] gain, input logic [17:0] delta);
    logic [18:0] sum;
    sum = {{3{gain[15]}}, gain} + {delta[17], delta};
    if (sum[18:15] == {4{sum[18]}}) begin
      return sum[15:0];
    end
    return {sum[18], {15{~sum[18]}}};
  endfunction

  assign add_load = |add_field;

  dpd_clock_gate raw_gate (
    .clk        (clk),
    .enable     (raw_load),
    .test_enable(scan_en),
    .gated_clk  (raw_clk)
  );

  dpd_clock_gate merge_gate (
    .clk        (clk),
    .enable     (merge_load),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  dpd_clock_gate write_gate (
    .clk        (clk),
    .enable     (add_load),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  dpd_clock_gate hold_gate (
    .clk        (clk),
    .enable     (hold_load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  // read word, straight from the bank
  always_ff @(posedge raw_clk) begin
    raw_word <= read_data[WORD_WIDTH-1:0];
  end

  // the write register still holds the previous update, which has not landed when forward is set
  always_ff @(posedge merge_clk) begin
    merged_word <= forward ? write_word : raw_word;
  end

  // cross delta waits one cycle for the tap 0 delta
  always_ff @(posedge hold_clk) begin
    cross_i <= delta_i;
    cross_q <= delta_q;
  end

  // field update
  always_comb begin
    updated_word = merged_word;
    for (int k = 0; k < MEMORY_DEPTH; k++) begin
      if (add_field[k]) begin
        updated_word[32*k +: 16] = saturating_add(merged_word[32*k +: 16], delta_i);
        updated_word[32*k+16 +: 16] = saturating_add(merged_word[32*k+16 +: 16], delta_q);
      end
    end
    if (add_field[0]) begin
      updated_word[CROSS_LSB +: 16] = saturating_add(merged_word[CROSS_LSB +: 16], cross_i);
      updated_word[CROSS_LSB+16 +: 16] = saturating_add(merged_word[CROSS_LSB+16 +: 16], cross_q);
    end
  end

  always_ff @(posedge write_clk) begin
    write_word <= updated_word;
  end

  // at M = 2 the unused top field is written as zero
  assign write_data = 128'(write_word);

endmodule
