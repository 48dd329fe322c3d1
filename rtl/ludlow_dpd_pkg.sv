package ludlow_dpd_pkg;

  // memory polynomial depth, own taps per branch
  localparam int MEMORY_DEPTH = 2;

  // engine delta multiplier, cycles from input to registered delta
  localparam int ENGINE_DELTA_LATENCY = 4;

  // sample and gain widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int GAIN_WIDTH = 16;
  localparam int GAIN_USED_WIDTH = 12;
  localparam int DRIVE_WIDTH = 14;
  localparam int BIN_WIDTH = 8;

  // capture word fields
  localparam int CAPTURE_INPUT_LSB = 0;
  localparam int CAPTURE_CARRIER_LSB = 32;
  localparam int CAPTURE_PEAKING_LSB = 60;
  localparam int CAPTURE_BIN_LSB = 88;
  localparam int CAPTURE_FEEDBACK_LSB = 96;

  // register offsets, byte addresses
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_ALIGN = 12'h00C;
  localparam logic [11:0] ADDR_PASS_LEN = 12'h010;
  localparam logic [11:0] ADDR_PASS_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_TABLE_SEL = 12'h020;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h024;
  localparam logic [11:0] ADDR_TABLE_DATA0 = 12'h028;
  localparam logic [11:0] ADDR_TABLE_DATA1 = 12'h02C;
  localparam logic [11:0] ADDR_TABLE_DATA2 = 12'h030;
  localparam logic [11:0] ADDR_TABLE_DATA3 = 12'h034;
  localparam logic [11:0] ADDR_TABLE_CMD = 12'h038;

  // table selections
  localparam logic [2:0] TABLE_SHAPING = 3'd0;
  localparam logic [2:0] TABLE_CARRIER = 3'd1;
  localparam logic [2:0] TABLE_PEAKING = 3'd2;
  localparam logic [2:0] TABLE_CAPTURE = 3'd3;
  localparam logic [2:0] TABLE_CARRIER_BANK0 = 3'd4;
  localparam logic [2:0] TABLE_CARRIER_BANK1 = 3'd5;
  localparam logic [2:0] TABLE_PEAKING_BANK0 = 3'd6;
  localparam logic [2:0] TABLE_PEAKING_BANK1 = 3'd7;

  // table commands
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_SYNC = 2'd3;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // radix-4 booth digits of a drive, three bits each
  localparam int DRIVE_DIGIT_BITS = 3 * ((DRIVE_WIDTH + 1) / 2);

  // memory select bits of the table port
  localparam int MEMORY_SHAPING = 0;
  localparam int MEMORY_CARRIER_BANK0 = 1;
  localparam int MEMORY_CARRIER_BANK1 = 2;
  localparam int MEMORY_PEAKING_BANK0 = 3;
  localparam int MEMORY_PEAKING_BANK1 = 4;
  localparam int MEMORY_CAPTURE = 5;
  localparam int MEMORY_COUNT = 6;

endpackage
