module dpd_engine_schedule
  import ludlow_dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    sequence_start,
  input  logic                    sequence_active,
  input  logic                    capture_clear,
  input  logic                    capture_advance,
  input  logic [7:0]              align,
  input  logic [7:0]              last_index,
  input  logic [BIN_WIDTH-1:0]    capture_bin,
  output logic [7:0]              sample_index,
  output logic                    capture_read,
  output logic [7:0]              capture_address,
  output logic                    drive_shift,
  output logic                    feedback_load,
  output logic                    error_load,
  output logic [MEMORY_DEPTH:0]   operand_select,
  output logic                    delta_issue,
  output logic                    hold_load,
  output logic                    shadow_read,
  output logic                    shadow_write,
  output logic [7:0]              shadow_address,
  output logic                    raw_load,
  output logic                    merge_load,
  output logic                    forward,
  output logic [MEMORY_DEPTH-1:0] add_field,
  output logic                    sequence_done
);

  // cycle of each event, counted from the slot's first capture read
  localparam int PERIOD = 2 * MEMORY_DEPTH + 3;
  localparam int HISTORY_LOAD = 1;
  localparam int FEEDBACK_LOAD = 2;
  localparam int ERROR_LOAD = 3;
  localparam int CROSS_ISSUE = 4;
  localparam int CROSS_RESULT = CROSS_ISSUE + ENGINE_DELTA_LATENCY;
  localparam int FIRST_ADD = CROSS_RESULT + 1;
  localparam int LAST_WRITE = FIRST_ADD + MEMORY_DEPTH * (MEMORY_DEPTH - 1) + 1;

  logic                    sequence_clk;
  logic                    index_clk;
  logic                    bin_load_clk;
  logic                    bin_shift_clk;
  logic                    address_clk;
  logic                    write_address_clk;
  logic                    sequence_enable;
  logic                    index_enable;
  logic                    next_slot;
  logic                    slot_start;
  logic [PERIOD-1:0]       slot_valid;
  logic [LAST_WRITE:1]     sample_valid;
  logic [LAST_WRITE:1]     sample_last;
  logic                    previous_valid;
  logic [7:0]              feedback_index;
  logic [BIN_WIDTH-1:0]    next_bin;
  logic [BIN_WIDTH-1:0]    bin_history [MEMORY_DEPTH];
  logic [BIN_WIDTH-1:0]    read_address;
  logic [BIN_WIDTH-1:0]    last_address;
  logic [BIN_WIDTH-1:0]    write_address;

  // slot sequence
  assign next_slot = slot_valid[PERIOD-1] & ~sample_last[PERIOD-1];
  assign slot_start = sequence_start | next_slot;
  assign sequence_enable = sequence_active | sequence_start | ~rst_n;

  dpd_clock_gate sequence_gate (
    .clk        (clk),
    .enable     (sequence_enable),
    .test_enable(scan_en),
    .gated_clk  (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      sample_valid <= '0;
      sample_last <= '0;
      previous_valid <= 1'b0;
    end else begin
      slot_valid <= {slot_valid[PERIOD-2:0], slot_start};
      sample_valid <= {sample_valid[LAST_WRITE-1:1], slot_valid[0] & (sample_index >= 8'(MEMORY_DEPTH - 1))};
      sample_last <= {sample_last[LAST_WRITE-1:1], slot_valid[0] & (sample_index == last_index)};
      if (sequence_start) begin
        previous_valid <= 1'b0;
      end else if (shadow_read) begin
        previous_valid <= 1'b1;
      end
    end
  end

  assign sequence_done = sample_last[LAST_WRITE];

  // capture word and feedback word of each slot
  assign index_enable = capture_clear | capture_advance | slot_start | ~rst_n;

  dpd_clock_gate index_gate (
    .clk        (clk),
    .enable     (index_enable),
    .test_enable(scan_en),
    .gated_clk  (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      sample_index <= '0;
      feedback_index <= '0;
    end else if (capture_clear | sequence_start) begin
      sample_index <= '0;
      feedback_index <= align;
    end else begin
      sample_index <= sample_index + 8'd1;
      feedback_index <= feedback_index + 8'd1;
    end
  end

  assign capture_read = slot_valid[0] | sample_valid[HISTORY_LOAD];
  assign capture_address = sample_valid[HISTORY_LOAD] ? feedback_index : sample_index;
  // at M = 3 the drive shift meets the previous slot's last operand select, which still takes the old drive
  assign drive_shift = slot_valid[HISTORY_LOAD];
  assign feedback_load = sample_valid[FEEDBACK_LOAD];
  assign error_load = sample_valid[ERROR_LOAD];
  assign hold_load = sample_valid[CROSS_RESULT];

  // bin history
  dpd_clock_gate bin_load_gate (
    .clk        (clk),
    .enable     (slot_valid[HISTORY_LOAD]),
    .test_enable(scan_en),
    .gated_clk  (bin_load_clk)
  );

  dpd_clock_gate bin_shift_gate (
    .clk        (clk),
    .enable     (slot_valid[ERROR_LOAD]),
    .test_enable(scan_en),
    .gated_clk  (bin_shift_clk)
  );

  always_ff @(posedge bin_load_clk) begin
    next_bin <= capture_bin;
  end

  // at M = 3 the shift lands at the end of the previous slot's last read, which still sees the old bins
  always_ff @(posedge bin_shift_clk) begin
    bin_history[0] <= next_bin;
    for (int k = 1; k < MEMORY_DEPTH; k++) begin
      bin_history[k] <= bin_history[k-1];
    end
  end

  // updates of tap k, one read and one write each
  always_comb begin
    shadow_read = 1'b0;
    shadow_write = 1'b0;
    raw_load = 1'b0;
    merge_load = 1'b0;
    delta_issue = sample_valid[CROSS_ISSUE];
    operand_select[MEMORY_DEPTH] = sample_valid[ERROR_LOAD];
    read_address = '0;
    for (int k = 0; k < MEMORY_DEPTH; k++) begin
      shadow_read = shadow_read | sample_valid[FIRST_ADD + MEMORY_DEPTH*k - 3];
      raw_load = raw_load | sample_valid[FIRST_ADD + MEMORY_DEPTH*k - 2];
      merge_load = merge_load | sample_valid[FIRST_ADD + MEMORY_DEPTH*k - 1];
      add_field[k] = sample_valid[FIRST_ADD + MEMORY_DEPTH*k];
      shadow_write = shadow_write | sample_valid[FIRST_ADD + MEMORY_DEPTH*k + 1];
      operand_select[k] = sample_valid[FIRST_ADD + MEMORY_DEPTH*k - ENGINE_DELTA_LATENCY - 1];
      delta_issue = delta_issue | sample_valid[FIRST_ADD + MEMORY_DEPTH*k - ENGINE_DELTA_LATENCY];
      read_address = read_address | (sample_valid[FIRST_ADD + MEMORY_DEPTH*k - 3] ? bin_history[k] : '0);
    end
  end

  assign shadow_address = shadow_write ? write_address : read_address;

  // forwarding
  dpd_clock_gate address_gate (
    .clk        (clk),
    .enable     (shadow_read),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  dpd_clock_gate write_address_gate (
    .clk        (clk),
    .enable     (merge_load),
    .test_enable(scan_en),
    .gated_clk  (write_address_clk)
  );

  // each write follows its read by four cycles and reads are at least two apart, so only the previous
  // update can still be in flight at a read, and by the merge its word sits in the write register
  always_ff @(posedge address_clk) begin
    last_address <= read_address;
    forward <= previous_valid & (read_address == last_address);
  end

  always_ff @(posedge write_address_clk) begin
    write_address <= last_address;
  end

  // schedule checks
  // Scan shift opens every clock gate and loads shifted data, so the checks are off while scan_en is high.
  localparam int FIRST_READ = FIRST_ADD - 3;
  localparam int LAST_READ = FIRST_READ + MEMORY_DEPTH * (MEMORY_DEPTH - 1);

  // a valid bit left from the sequence before would forward its last result into the first update of this one
  previous_read_cleared: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !$past(sequence_start) || !previous_valid);

  // a shift before the last read of a sample sends that read to the bin of the next sample
  bin_shift_after_reads: assert property (@(posedge bin_shift_clk) disable iff (!rst_n || scan_en)
    ~|sample_valid[LAST_READ-1:FIRST_READ]);

  // with reads one cycle apart the second merge comes before the first add has loaded the write register
  reads_two_apart: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !($past(shadow_read) && shadow_read));

endmodule
