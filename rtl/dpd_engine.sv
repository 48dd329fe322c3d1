module dpd_engine
  import ludlow_dpd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic         update_start,
  input  logic [3:0]   step,
  input  logic [7:0]   align,
  input  logic [8:0]   pass_len,
  input  logic         swap_request,
  input  logic         auto_swap,
  output logic         busy,
  output logic         capture_done,
  output logic         commit_pending,
  output logic         capture_error,
  output logic [15:0]  pass_cycles,
  output logic         swap,
  input  logic         capture_tx_valid,
  input  logic         capture_fb_valid,
  input  logic [127:0] capture_word,
  output logic         capture_ce,
  output logic         capture_we,
  output logic [7:0]   capture_addr,
  output logic [127:0] capture_wdata,
  input  logic [127:0] capture_rdata,
  output logic         carrier_ce,
  output logic         carrier_we,
  output logic [7:0]   carrier_addr,
  output logic [127:0] carrier_wdata,
  input  logic [127:0] carrier_rdata,
  output logic         peaking_ce,
  output logic         peaking_we,
  output logic [7:0]   peaking_addr,
  output logic [127:0] peaking_wdata,
  input  logic [127:0] peaking_rdata
);

  // the longest pass (M = 3, 255 slots of 9 cycles and the drain) takes 2312 cycles
  localparam int COUNT_WIDTH = 12;

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    CAPTURE,
    PASS,
    COMMIT,
    SWAP,
    REPLAY
  } state_t;

  state_t                  state;
  state_t                  state_next;
  logic                    control_clk;
  logic                    setting_clk;
  logic                    count_clk;
  logic                    control_enable;
  logic                    count_enable;
  logic                    start_accepted;
  logic                    capture_pair;
  logic                    capture_write;
  logic                    capture_last;
  logic                    capture_abort;
  logic                    sequence_start;
  logic                    sequence_active;
  logic                    sequence_done;
  logic [3:0]              step_setting;
  logic [7:0]              align_setting;
  logic [7:0]              last_index;
  logic [COUNT_WIDTH-1:0]  pass_count;
  logic [COUNT_WIDTH-1:0]  pass_result;
  logic [7:0]              sample_index;
  logic                    capture_read;
  logic [7:0]              capture_address;
  logic                    drive_shift;
  logic                    feedback_load;
  logic                    error_load;
  logic [MEMORY_DEPTH:0]   operand_select;
  logic                    delta_issue;
  logic                    hold_load;
  logic                    shadow_read;
  logic                    shadow_write;
  logic                    shadow_ce;
  logic [7:0]              shadow_address;
  logic                    raw_load;
  logic                    merge_load;
  logic                    forward;
  logic [MEMORY_DEPTH-1:0] add_field;
  logic [16:0]             error_i;
  logic [16:0]             error_q;
  logic [13:0]             carrier_drive_i;
  logic [13:0]             carrier_drive_q;
  logic [13:0]             peaking_drive_i;
  logic [13:0]             peaking_drive_q;
  logic [17:0]             carrier_delta_i;
  logic [17:0]             carrier_delta_q;
  logic [17:0]             peaking_delta_i;
  logic [17:0]             peaking_delta_q;

  // capture
  assign start_accepted = (state == IDLE) & update_start;
  assign capture_pair = run & capture_tx_valid & capture_fb_valid;
  assign capture_write = ((state == ARMED) | (state == CAPTURE)) & capture_pair;
  assign capture_last = (state == CAPTURE) & capture_pair & (sample_index == 8'd255);
  assign capture_abort = ((state == ARMED) & ~run) | ((state == CAPTURE) & ~capture_pair);

  // pass and replay
  assign sequence_start = capture_last | (state == SWAP);
  assign sequence_active = (state == PASS) | (state == REPLAY);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (update_start) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (!run) begin
          state_next = IDLE;
        end else if (capture_pair) begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (!capture_pair) begin
          state_next = IDLE;
        end else if (capture_last) begin
          state_next = PASS;
        end
      end
      PASS: begin
        if (sequence_done & auto_swap) begin
          state_next = SWAP;
        end else if (sequence_done) begin
          state_next = COMMIT;
        end
      end
      COMMIT: begin
        if (swap_request | auto_swap) begin
          state_next = SWAP;
        end
      end
      SWAP: begin
        state_next = REPLAY;
      end
      REPLAY: begin
        if (sequence_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // state and status
  assign control_enable = busy | update_start | ~rst_n;

  dpd_clock_gate control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      capture_done <= 1'b0;
      capture_error <= 1'b0;
      pass_result <= '0;
    end else begin
      state <= state_next;
      if (start_accepted) begin
        capture_done <= 1'b0;
      end else if (capture_last) begin
        capture_done <= 1'b1;
      end
      if (start_accepted) begin
        capture_error <= 1'b0;
      end else if (capture_abort) begin
        capture_error <= 1'b1;
      end
      if ((state == PASS) & sequence_done) begin
        pass_result <= pass_count;
      end
    end
  end

  assign busy = state != IDLE;
  assign commit_pending = state == COMMIT;
  assign swap = state == SWAP;
  assign pass_cycles = 16'(pass_result);

  // settings of this update
  dpd_clock_gate setting_gate (
    .clk        (clk),
    .enable     (start_accepted),
    .test_enable(scan_en),
    .gated_clk  (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    step_setting <= step;
    align_setting <= align;
    last_index <= 8'(pass_len + 9'(MEMORY_DEPTH - 2));
  end

  // pass length in cycles, from the first capture read to the last write, both counted
  assign count_enable = capture_last | (state == PASS);

  dpd_clock_gate count_gate (
    .clk        (clk),
    .enable     (count_enable),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (state == PASS) begin
      pass_count <= pass_count + 1'b1;
    end else begin
      pass_count <= COUNT_WIDTH'(1);
    end
  end

  dpd_engine_schedule schedule (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sequence_start (sequence_start),
    .sequence_active(sequence_active),
    .capture_clear  (start_accepted),
    .capture_advance(capture_write),
    .align          (align_setting),
    .last_index     (last_index),
    .capture_bin    (capture_rdata[CAPTURE_BIN_LSB +: BIN_WIDTH]),
    .sample_index   (sample_index),
    .capture_read   (capture_read),
    .capture_address(capture_address),
    .drive_shift    (drive_shift),
    .feedback_load  (feedback_load),
    .error_load     (error_load),
    .operand_select (operand_select),
    .delta_issue    (delta_issue),
    .hold_load      (hold_load),
    .shadow_read    (shadow_read),
    .shadow_write   (shadow_write),
    .shadow_address (shadow_address),
    .raw_load       (raw_load),
    .merge_load     (merge_load),
    .forward        (forward),
    .add_field      (add_field),
    .sequence_done  (sequence_done)
  );

  dpd_engine_window window (
    .clk            (clk),
    .scan_en        (scan_en),
    .capture_rdata  (capture_rdata),
    .drive_shift    (drive_shift),
    .feedback_load  (feedback_load),
    .error_load     (error_load),
    .operand_select (operand_select),
    .error_i        (error_i),
    .error_q        (error_q),
    .carrier_drive_i(carrier_drive_i),
    .carrier_drive_q(carrier_drive_q),
    .peaking_drive_i(peaking_drive_i),
    .peaking_drive_q(peaking_drive_q)
  );

  // one multiplier per branch
  dpd_engine_delta carrier_delta (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (delta_issue),
    .error_i  (error_i),
    .error_q  (error_q),
    .drive_i  (carrier_drive_i),
    .drive_q  (carrier_drive_q),
    .step     (step_setting),
    .out_valid(),
    .delta_i  (carrier_delta_i),
    .delta_q  (carrier_delta_q)
  );

  dpd_engine_delta peaking_delta (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (delta_issue),
    .error_i  (error_i),
    .error_q  (error_q),
    .drive_i  (peaking_drive_i),
    .drive_q  (peaking_drive_q),
    .step     (step_setting),
    .out_valid(),
    .delta_i  (peaking_delta_i),
    .delta_q  (peaking_delta_q)
  );

  dpd_engine_rmw carrier_rmw (
    .clk       (clk),
    .scan_en   (scan_en),
    .read_data (carrier_rdata),
    .raw_load  (raw_load),
    .merge_load(merge_load),
    .forward   (forward),
    .add_field (add_field),
    .hold_load (hold_load),
    .delta_i   (carrier_delta_i),
    .delta_q   (carrier_delta_q),
    .write_data(carrier_wdata)
  );

  dpd_engine_rmw peaking_rmw (
    .clk       (clk),
    .scan_en   (scan_en),
    .read_data (peaking_rdata),
    .raw_load  (raw_load),
    .merge_load(merge_load),
    .forward   (forward),
    .add_field (add_field),
    .hold_load (hold_load),
    .delta_i   (peaking_delta_i),
    .delta_q   (peaking_delta_q),
    .write_data(peaking_wdata)
  );

  // memory ports, quiet in every cycle with reset asserted
  assign capture_ce = rst_n & (capture_write | capture_read);
  assign capture_we = capture_write;
  assign capture_addr = capture_address;
  assign capture_wdata = capture_word;

  assign shadow_ce = rst_n & (shadow_read | shadow_write);
  assign carrier_ce = shadow_ce;
  assign carrier_we = shadow_write;
  assign carrier_addr = shadow_address;
  assign peaking_ce = shadow_ce;
  assign peaking_we = shadow_write;
  assign peaking_addr = shadow_address;

  // forwarding check, off in scan shift
  // the next read replaces the last read address before the add, so a copy made there would write the wrong word
  write_address_of_read: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !shadow_write || ($past(shadow_read, 4) && shadow_address == $past(shadow_address, 4)));

endmodule
