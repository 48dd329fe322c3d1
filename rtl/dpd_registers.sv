module dpd_registers
  import ludlow_dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    axi_rst_n,
  input  logic                    scan_en,

  input  logic                    request,
  input  logic                    request_write,
  input  logic [9:0]              write_address,
  input  logic [31:0]             write_data,
  input  logic [3:0]              write_strobe,
  input  logic [9:0]              read_address,
  output logic                    acknowledge,
  output logic                    response_error,
  output logic [31:0]             response_data,

  output logic                    run,
  output logic                    auto_swap,
  output logic [3:0]              step,
  output logic [7:0]              align,
  output logic [8:0]              pass_len,
  output logic                    update_start,
  output logic                    swap_request,
  output logic                    active_bank,
  input  logic                    busy,
  input  logic                    capture_done,
  input  logic                    commit_pending,
  input  logic                    capture_error,
  input  logic                    carrier_clip,
  input  logic                    peaking_clip,
  input  logic [15:0]             pass_cycles,
  input  logic                    swap,

  output logic [MEMORY_COUNT-1:0] table_read,
  output logic [7:0]              table_read_address,
  output logic [MEMORY_COUNT-1:0] table_write,
  output logic [7:0]              table_write_address,
  output logic [127:0]            table_write_data,
  input  logic [127:0]            table_read_data
);

  localparam int SELECT_CTRL = 0;
  localparam int SELECT_STATUS = 1;
  localparam int SELECT_STEP = 2;
  localparam int SELECT_ALIGN = 3;
  localparam int SELECT_PASS_LEN = 4;
  localparam int SELECT_PASS_CYCLES = 5;
  localparam int SELECT_TABLE_SEL = 6;
  localparam int SELECT_TABLE_INDEX = 7;
  localparam int SELECT_TABLE_DATA = 8;
  localparam int SELECT_TABLE_CMD = 12;
  localparam int SELECT_COUNT = 13;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_SECOND_WRITE,
    STATE_READ_DATA,
    STATE_READ_LOAD,
    STATE_SYNC
  } state_t;

  state_t                  state;
  logic                    take;
  logic                    answer;
  logic                    answer_dropped;
  logic                    command_clk;
  logic                    command_write;
  logic [9:0]              command_address;
  logic [31:0]             command_data;
  logic                    command_strobe_full;
  logic                    command_tag;

  logic [SELECT_COUNT-1:0] hit;
  logic                    decode_clk;
  logic [SELECT_COUNT-1:0] selected;
  logic                    refused;
  logic                    write_refused;
  logic                    read_refused;
  logic                    ctrl_refused;
  logic                    update_allowed;
  logic                    table_refused;
  logic                    table_write_refused;
  logic                    table_read_refused;
  logic [1:0]              table_command;
  logic                    shaping_table;
  logic                    coefficient_table;
  logic                    capture_table;
  logic                    table_write_command;
  logic                    table_read_command;
  logic [MEMORY_COUNT-1:0] write_target;
  logic [MEMORY_COUNT-1:0] read_target;
  logic [MEMORY_COUNT-1:0] table_write_target;
  logic [MEMORY_COUNT-1:0] table_read_target;

  logic                    executing;
  logic [SELECT_COUNT-1:0] write_enable;
  logic                    table_write_operation;
  logic                    table_read_operation;
  logic                    sync_operation;
  logic                    live_write;
  logic                    execute_access;
  logic [MEMORY_COUNT-1:0] write_start;
  logic [MEMORY_COUNT-1:0] read_start;
  logic                    second_write;

  logic [2:0]              table_sel;
  logic [7:0]              table_index;
  logic [3:0][31:0]        table_data;
  logic                    sync_required;
  logic [9:0]              pass_sum;
  logic                    pass_range_ok;
  logic                    step_clk;
  logic                    align_clk;
  logic                    pass_len_clk;
  logic                    table_sel_clk;
  logic                    table_index_clk;

  logic                    read_issued;
  logic                    read_word_clk;
  logic [127:0]            read_word;
  logic                    load_read_word;

  logic [9:0]              sync_count;
  logic                    sync_reading;
  logic                    sync_data_valid;
  logic [8:0]              sync_data_index;
  logic                    sync_write_valid;
  logic [8:0]              sync_write_index;
  logic                    sync_last_write;

  logic [31:0]             read_value;
  logic                    status_read;
  logic                    carrier_clipped;
  logic                    peaking_clipped;
  logic                    response_clk;

  // command taken from the axi side
  assign take = request != acknowledge && axi_rst_n && state == STATE_IDLE;

  dpd_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= request_write;
    command_address <= request_write ? write_address : read_address;
    command_data <= write_data;
    command_strobe_full <= &write_strobe;
    command_tag <= request;
  end

  // command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (live_write) begin
            state <= STATE_SECOND_WRITE;
          end else if (table_read_operation) begin
            state <= STATE_READ_DATA;
          end else if (sync_operation) begin
            state <= STATE_SYNC;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_SECOND_WRITE: begin
          state <= STATE_IDLE;
        end
        STATE_READ_DATA: begin
          state <= STATE_READ_LOAD;
        end
        STATE_READ_LOAD: begin
          state <= STATE_IDLE;
        end
        STATE_SYNC: begin
          if (sync_last_write) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // address decode
  assign hit[SELECT_CTRL] = command_address == ADDR_CTRL[11:2];
  assign hit[SELECT_STATUS] = command_address == ADDR_STATUS[11:2];
  assign hit[SELECT_STEP] = command_address == ADDR_STEP[11:2];
  assign hit[SELECT_ALIGN] = command_address == ADDR_ALIGN[11:2];
  assign hit[SELECT_PASS_LEN] = command_address == ADDR_PASS_LEN[11:2];
  assign hit[SELECT_PASS_CYCLES] = command_address == ADDR_PASS_CYCLES[11:2];
  assign hit[SELECT_TABLE_SEL] = command_address == ADDR_TABLE_SEL[11:2];
  assign hit[SELECT_TABLE_INDEX] = command_address == ADDR_TABLE_INDEX[11:2];
  assign hit[SELECT_TABLE_DATA] = command_address == ADDR_TABLE_DATA0[11:2];
  assign hit[SELECT_TABLE_DATA+1] = command_address == ADDR_TABLE_DATA1[11:2];
  assign hit[SELECT_TABLE_DATA+2] = command_address == ADDR_TABLE_DATA2[11:2];
  assign hit[SELECT_TABLE_DATA+3] = command_address == ADDR_TABLE_DATA3[11:2];
  assign hit[SELECT_TABLE_CMD] = command_address == ADDR_TABLE_CMD[11:2];

  // ctrl rules
  assign update_allowed = command_data[0] && !busy && !sync_required && pass_range_ok;
  assign ctrl_refused = (command_data[1] && command_data[2])
                     || (command_data[0] && sync_required)
                     || (command_data[1] && !update_allowed)
                     || (command_data[2] && !commit_pending);

  // table command rules
  assign table_command = command_data[1:0];
  assign shaping_table = table_sel == TABLE_SHAPING;
  assign coefficient_table = table_sel == TABLE_CARRIER || table_sel == TABLE_PEAKING;
  assign capture_table = table_sel == TABLE_CAPTURE;
  assign table_write_refused = shaping_table ? run : !coefficient_table || busy;
  assign table_read_refused = shaping_table ? run : busy || (!coefficient_table && !capture_table && run);

  always_comb begin
    case (table_command)
      COMMAND_WRITE: table_refused = table_write_refused;
      COMMAND_READ: table_refused = table_read_refused;
      COMMAND_SYNC: table_refused = run || busy;
      default: table_refused = 1'b1;
    endcase
  end

  assign write_refused = !command_strobe_full
                      || hit == '0
                      || hit[SELECT_STATUS]
                      || hit[SELECT_PASS_CYCLES]
                      || (hit[SELECT_CTRL] && ctrl_refused)
                      || (hit[SELECT_TABLE_CMD] && table_refused);
  assign read_refused = hit == '0;

  // table port targets
  assign table_write_command = hit[SELECT_TABLE_CMD] && command_write && table_command == COMMAND_WRITE;
  assign table_read_command = hit[SELECT_TABLE_CMD] && command_write && table_command == COMMAND_READ;

  always_comb begin
    write_target = '0;
    write_target[MEMORY_SHAPING] = table_write_command && shaping_table;
    write_target[MEMORY_CARRIER_BANK0] = table_write_command && table_sel == TABLE_CARRIER && (!run || active_bank);
    write_target[MEMORY_CARRIER_BANK1] = table_write_command && table_sel == TABLE_CARRIER && (!run || !active_bank);
    write_target[MEMORY_PEAKING_BANK0] = table_write_command && table_sel == TABLE_PEAKING && (!run || active_bank);
    write_target[MEMORY_PEAKING_BANK1] = table_write_command && table_sel == TABLE_PEAKING && (!run || !active_bank);
  end

  always_comb begin
    read_target = '0;
    if (table_read_command) begin
      case (table_sel)
        TABLE_SHAPING: read_target[MEMORY_SHAPING] = 1'b1;
        TABLE_CARRIER: read_target[active_bank ? MEMORY_CARRIER_BANK0 : MEMORY_CARRIER_BANK1] = 1'b1;
        TABLE_PEAKING: read_target[active_bank ? MEMORY_PEAKING_BANK0 : MEMORY_PEAKING_BANK1] = 1'b1;
        TABLE_CAPTURE: read_target[MEMORY_CAPTURE] = 1'b1;
        TABLE_CARRIER_BANK0: read_target[MEMORY_CARRIER_BANK0] = 1'b1;
        TABLE_CARRIER_BANK1: read_target[MEMORY_CARRIER_BANK1] = 1'b1;
        TABLE_PEAKING_BANK0: read_target[MEMORY_PEAKING_BANK0] = 1'b1;
        default: read_target[MEMORY_PEAKING_BANK1] = 1'b1;
      endcase
    end
  end

  // decided a cycle ahead of execution, which holds because busy never rises and commit pending never
  // ends without a command
  dpd_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (state == STATE_DECODE),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    selected <= hit;
    refused <= command_write ? write_refused : read_refused;
    table_write_target <= write_target;
    table_read_target <= read_target;
  end

  // execution
  assign executing = state == STATE_EXECUTE;
  assign write_enable = executing && command_write && !refused ? selected : '0;
  assign table_write_operation = write_enable[SELECT_TABLE_CMD] && table_command == COMMAND_WRITE;
  assign table_read_operation = write_enable[SELECT_TABLE_CMD] && table_command == COMMAND_READ;
  assign sync_operation = write_enable[SELECT_TABLE_CMD] && table_command == COMMAND_SYNC;
  assign live_write = table_write_operation && coefficient_table && run;

  assign answer = (executing && !live_write && !table_read_operation && !sync_operation)
               || state == STATE_SECOND_WRITE
               || state == STATE_READ_LOAD
               || sync_last_write;

  // ctrl and its pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      auto_swap <= 1'b0;
    end else if (write_enable[SELECT_CTRL]) begin
      run <= command_data[0];
      auto_swap <= command_data[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_start <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      update_start <= write_enable[SELECT_CTRL] && command_data[1];
      swap_request <= write_enable[SELECT_CTRL] && command_data[2];
    end
  end

  // clip flags, cleared by a STATUS read
  // A saturation at the edge that captures the read sets its flag again, so none is lost.
  assign status_read = executing && !command_write && selected[SELECT_STATUS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_clipped <= 1'b0;
      peaking_clipped <= 1'b0;
    end else begin
      carrier_clipped <= (carrier_clip && run) || (carrier_clipped && !status_read);
      peaking_clipped <= (peaking_clip && run) || (peaking_clipped && !status_read);
    end
  end

  // bank state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
    end else if (swap || live_write) begin
      active_bank <= !active_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_required <= 1'b1;
    end else if (sync_last_write) begin
      sync_required <= 1'b0;
    end
  end

  // pass parameters
  dpd_clock_gate u_step_gate (
    .clk        (clk),
    .enable     (write_enable[SELECT_STEP] || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= command_data[3:0];
    end
  end

  dpd_clock_gate u_align_gate (
    .clk        (clk),
    .enable     (write_enable[SELECT_ALIGN] || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (align_clk)
  );

  always_ff @(posedge align_clk) begin
    if (!rst_n) begin
      align <= '0;
    end else begin
      align <= command_data[7:0];
    end
  end

  dpd_clock_gate u_pass_len_gate (
    .clk        (clk),
    .enable     (write_enable[SELECT_PASS_LEN] || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (pass_len_clk)
  );

  always_ff @(posedge pass_len_clk) begin
    if (!rst_n) begin
      pass_len <= '0;
    end else begin
      pass_len <= command_data[8:0];
    end
  end

  // range check for update, one cycle behind the registers
  assign pass_sum = {1'b0, pass_len} + {2'b00, align};

  always_ff @(posedge clk) begin
    pass_range_ok <= pass_len != '0 && pass_sum <= 10'(257 - MEMORY_DEPTH);
  end

  // table staging
  dpd_clock_gate u_table_sel_gate (
    .clk        (clk),
    .enable     (write_enable[SELECT_TABLE_SEL] || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (table_sel_clk)
  );

  always_ff @(posedge table_sel_clk) begin
    if (!rst_n) begin
      table_sel <= '0;
    end else begin
      table_sel <= command_data[2:0];
    end
  end

  dpd_clock_gate u_table_index_gate (
    .clk        (clk),
    .enable     (write_enable[SELECT_TABLE_INDEX] || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (table_index_clk)
  );

  always_ff @(posedge table_index_clk) begin
    if (!rst_n) begin
      table_index <= '0;
    end else begin
      table_index <= command_data[7:0];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_table_data
    logic        data_clk;
    logic [31:0] data_word;

    dpd_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (write_enable[SELECT_TABLE_DATA+word] || load_read_word || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_word <= '0;
      end else if (load_read_word) begin
        data_word <= read_word[32*word+:32];
      end else begin
        data_word <= command_data;
      end
    end

    assign table_data[word] = data_word;
  end

  // table port, the second live write goes to the other bank of the same branch
  assign execute_access = executing && !refused;
  assign second_write = state == STATE_SECOND_WRITE;
  assign sync_reading = state == STATE_SYNC && !sync_count[9];

  assign write_start = execute_access ? table_write_target : '0;
  assign read_start = execute_access ? table_read_target : '0;

  assign table_write[MEMORY_SHAPING] = write_start[MEMORY_SHAPING];
  assign table_write[MEMORY_CARRIER_BANK0] = write_start[MEMORY_CARRIER_BANK0]
                                          || (second_write && table_write_target[MEMORY_CARRIER_BANK1]);
  assign table_write[MEMORY_CARRIER_BANK1] = write_start[MEMORY_CARRIER_BANK1]
                                          || (second_write && table_write_target[MEMORY_CARRIER_BANK0])
                                          || (sync_write_valid && !sync_write_index[8]);
  assign table_write[MEMORY_PEAKING_BANK0] = write_start[MEMORY_PEAKING_BANK0]
                                          || (second_write && table_write_target[MEMORY_PEAKING_BANK1]);
  assign table_write[MEMORY_PEAKING_BANK1] = write_start[MEMORY_PEAKING_BANK1]
                                          || (second_write && table_write_target[MEMORY_PEAKING_BANK0])
                                          || (sync_write_valid && sync_write_index[8]);
  assign table_write[MEMORY_CAPTURE] = 1'b0;

  assign table_read[MEMORY_SHAPING] = read_start[MEMORY_SHAPING];
  assign table_read[MEMORY_CARRIER_BANK0] = read_start[MEMORY_CARRIER_BANK0] || (sync_reading && !sync_count[8]);
  assign table_read[MEMORY_CARRIER_BANK1] = read_start[MEMORY_CARRIER_BANK1];
  assign table_read[MEMORY_PEAKING_BANK0] = read_start[MEMORY_PEAKING_BANK0] || (sync_reading && sync_count[8]);
  assign table_read[MEMORY_PEAKING_BANK1] = read_start[MEMORY_PEAKING_BANK1];
  assign table_read[MEMORY_CAPTURE] = read_start[MEMORY_CAPTURE];

  assign table_read_address = state == STATE_SYNC ? sync_count[7:0] : table_index;
  assign table_write_address = state == STATE_SYNC ? sync_write_index[7:0] : table_index;
  assign table_write_data = state == STATE_SYNC ? read_word : table_data;

  // read word, one cycle after each table read
  always_ff @(posedge clk) begin
    read_issued <= table_read != '0;
  end

  dpd_clock_gate u_read_word_gate (
    .clk        (clk),
    .enable     (read_issued),
    .test_enable(scan_en),
    .gated_clk  (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_word <= table_read_data;
  end

  assign load_read_word = state == STATE_READ_LOAD;

  // sync copies bank 0 into bank 1, carrier words first, through the read word
  always_ff @(posedge clk) begin
    if (state != STATE_SYNC) begin
      sync_count <= '0;
    end else if (sync_reading) begin
      sync_count <= sync_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_data_valid <= 1'b0;
      sync_write_valid <= 1'b0;
    end else begin
      sync_data_valid <= sync_reading;
      sync_write_valid <= sync_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    sync_data_index <= sync_count[8:0];
    sync_write_index <= sync_data_index;
  end

  assign sync_last_write = sync_write_valid && sync_write_index == 9'd511;

  // read data
  assign read_value = ({32{selected[SELECT_CTRL]}} & {28'd0, auto_swap, 2'b00, run})
                   | ({32{selected[SELECT_STATUS]}} & {21'd0, peaking_clipped, carrier_clipped, capture_error, 3'd0, sync_required, active_bank, commit_pending, capture_done, busy})
                   | ({32{selected[SELECT_STEP]}} & {28'd0, step})
                   | ({32{selected[SELECT_ALIGN]}} & {24'd0, align})
                   | ({32{selected[SELECT_PASS_LEN]}} & {23'd0, pass_len})
                   | ({32{selected[SELECT_PASS_CYCLES]}} & {16'd0, pass_cycles})
                   | ({32{selected[SELECT_TABLE_SEL]}} & {29'd0, table_sel})
                   | ({32{selected[SELECT_TABLE_INDEX]}} & {24'd0, table_index})
                   | ({32{selected[SELECT_TABLE_DATA]}} & table_data[0])
                   | ({32{selected[SELECT_TABLE_DATA+1]}} & table_data[1])
                   | ({32{selected[SELECT_TABLE_DATA+2]}} & table_data[2])
                   | ({32{selected[SELECT_TABLE_DATA+3]}} & table_data[3]);

  dpd_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (executing && !command_write),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value;
  end

  // answer, dropped after an axi reset so that both flags stay at 0
  always_ff @(posedge clk) begin
    if (answer) begin
      response_error <= refused;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      acknowledge <= 1'b0;
    end else if (answer && !answer_dropped) begin
      acknowledge <= command_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_dropped <= 1'b0;
    end else if (!axi_rst_n) begin
      answer_dropped <= 1'b1;
    end else if (take) begin
      answer_dropped <= 1'b0;
    end
  end

endmodule
