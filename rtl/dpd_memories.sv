module dpd_memories
  import ludlow_dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    run,
  input  logic                    busy,
  input  logic                    active_bank,

  input  logic                    shape_read,
  input  logic [7:0]              shape_addr,
  output logic [63:0]             shape_rdata,
  input  logic                    coef_read,
  input  logic [7:0]              coef_addr,
  output logic [127:0]            carrier_rdata0,
  output logic [127:0]            carrier_rdata1,
  output logic [127:0]            peaking_rdata0,
  output logic [127:0]            peaking_rdata1,

  input  logic                    engine_capture_ce,
  input  logic                    engine_capture_we,
  input  logic [7:0]              engine_capture_addr,
  input  logic [127:0]            engine_capture_wdata,
  output logic [127:0]            engine_capture_rdata,
  input  logic                    engine_carrier_ce,
  input  logic                    engine_carrier_we,
  input  logic [7:0]              engine_carrier_addr,
  input  logic [127:0]            engine_carrier_wdata,
  output logic [127:0]            engine_carrier_rdata,
  input  logic                    engine_peaking_ce,
  input  logic                    engine_peaking_we,
  input  logic [7:0]              engine_peaking_addr,
  input  logic [127:0]            engine_peaking_wdata,
  output logic [127:0]            engine_peaking_rdata,

  input  logic [MEMORY_COUNT-1:0] table_read,
  input  logic [7:0]              table_read_address,
  input  logic [MEMORY_COUNT-1:0] table_write,
  input  logic [7:0]              table_write_address,
  input  logic [127:0]            table_write_data,
  output logic [127:0]            table_read_data
);

  logic [MEMORY_COUNT-1:0] table_ce;
  logic [7:0]              table_addr [MEMORY_COUNT];
  logic                    forward_bank0;
  logic                    forward_bank1;
  logic                    engine_bank0;
  logic                    engine_bank1;
  logic                    engine_bank_q;
  logic [MEMORY_COUNT-1:0] table_read_q;

  logic                    shaping_ce;
  logic                    shaping_we;
  logic [7:0]              shaping_addr;
  logic                    carrier0_ce;
  logic                    carrier0_we;
  logic [7:0]              carrier0_addr;
  logic [127:0]            carrier0_wdata;
  logic                    carrier1_ce;
  logic                    carrier1_we;
  logic [7:0]              carrier1_addr;
  logic [127:0]            carrier1_wdata;
  logic                    peaking0_ce;
  logic                    peaking0_we;
  logic [7:0]              peaking0_addr;
  logic [127:0]            peaking0_wdata;
  logic                    peaking1_ce;
  logic                    peaking1_we;
  logic [7:0]              peaking1_addr;
  logic [127:0]            peaking1_wdata;
  logic                    capture_ce;
  logic                    capture_we;
  logic [7:0]              capture_addr;
  logic [127:0]            capture_rdata;

  // table port per memory
  assign table_ce = table_read | table_write;

  for (genvar index = 0; index < MEMORY_COUNT; index++) begin : g_table_addr
    assign table_addr[index] = table_write[index] ? table_write_address : table_read_address;
  end

  // owners of the coefficient banks
  assign forward_bank0 = run && !active_bank;
  assign forward_bank1 = run && active_bank;
  assign engine_bank0 = busy && active_bank;
  assign engine_bank1 = busy && !active_bank;

  // shaping table
  assign shaping_ce = run ? shape_read : table_ce[MEMORY_SHAPING];
  assign shaping_we = !run && table_write[MEMORY_SHAPING];
  assign shaping_addr = run ? shape_addr : table_addr[MEMORY_SHAPING];

  dpd_sram_256x64 u_shaping (
    .clk  (clk),
    .ce   (shaping_ce),
    .we   (shaping_we),
    .addr (shaping_addr),
    .wdata(table_write_data[63:0]),
    .rdata(shape_rdata)
  );

  // carrier banks
  assign carrier0_ce = forward_bank0 ? coef_read : engine_bank0 ? engine_carrier_ce : table_ce[MEMORY_CARRIER_BANK0];
  assign carrier0_we = !forward_bank0 && (engine_bank0 ? engine_carrier_we : table_write[MEMORY_CARRIER_BANK0]);
  assign carrier0_addr = forward_bank0 ? coef_addr : engine_bank0 ? engine_carrier_addr : table_addr[MEMORY_CARRIER_BANK0];
  assign carrier0_wdata = engine_bank0 ? engine_carrier_wdata : table_write_data;

  dpd_sram_256x128 u_carrier_bank0 (
    .clk  (clk),
    .ce   (carrier0_ce),
    .we   (carrier0_we),
    .addr (carrier0_addr),
    .wdata(carrier0_wdata),
    .rdata(carrier_rdata0)
  );

  assign carrier1_ce = forward_bank1 ? coef_read : engine_bank1 ? engine_carrier_ce : table_ce[MEMORY_CARRIER_BANK1];
  assign carrier1_we = !forward_bank1 && (engine_bank1 ? engine_carrier_we : table_write[MEMORY_CARRIER_BANK1]);
  assign carrier1_addr = forward_bank1 ? coef_addr : engine_bank1 ? engine_carrier_addr : table_addr[MEMORY_CARRIER_BANK1];
  assign carrier1_wdata = engine_bank1 ? engine_carrier_wdata : table_write_data;

  dpd_sram_256x128 u_carrier_bank1 (
    .clk  (clk),
    .ce   (carrier1_ce),
    .we   (carrier1_we),
    .addr (carrier1_addr),
    .wdata(carrier1_wdata),
    .rdata(carrier_rdata1)
  );

  // peaking banks
  assign peaking0_ce = forward_bank0 ? coef_read : engine_bank0 ? engine_peaking_ce : table_ce[MEMORY_PEAKING_BANK0];
  assign peaking0_we = !forward_bank0 && (engine_bank0 ? engine_peaking_we : table_write[MEMORY_PEAKING_BANK0]);
  assign peaking0_addr = forward_bank0 ? coef_addr : engine_bank0 ? engine_peaking_addr : table_addr[MEMORY_PEAKING_BANK0];
  assign peaking0_wdata = engine_bank0 ? engine_peaking_wdata : table_write_data;

  dpd_sram_256x128 u_peaking_bank0 (
    .clk  (clk),
    .ce   (peaking0_ce),
    .we   (peaking0_we),
    .addr (peaking0_addr),
    .wdata(peaking0_wdata),
    .rdata(peaking_rdata0)
  );

  assign peaking1_ce = forward_bank1 ? coef_read : engine_bank1 ? engine_peaking_ce : table_ce[MEMORY_PEAKING_BANK1];
  assign peaking1_we = !forward_bank1 && (engine_bank1 ? engine_peaking_we : table_write[MEMORY_PEAKING_BANK1]);
  assign peaking1_addr = forward_bank1 ? coef_addr : engine_bank1 ? engine_peaking_addr : table_addr[MEMORY_PEAKING_BANK1];
  assign peaking1_wdata = engine_bank1 ? engine_peaking_wdata : table_write_data;

  dpd_sram_256x128 u_peaking_bank1 (
    .clk  (clk),
    .ce   (peaking1_ce),
    .we   (peaking1_we),
    .addr (peaking1_addr),
    .wdata(peaking1_wdata),
    .rdata(peaking_rdata1)
  );

  // capture buffer
  assign capture_ce = busy ? engine_capture_ce : table_ce[MEMORY_CAPTURE];
  assign capture_we = busy && engine_capture_we;
  assign capture_addr = busy ? engine_capture_addr : table_addr[MEMORY_CAPTURE];

  dpd_sram_256x128 u_capture (
    .clk  (clk),
    .ce   (capture_ce),
    .we   (capture_we),
    .addr (capture_addr),
    .wdata(engine_capture_wdata),
    .rdata(capture_rdata)
  );

  assign engine_capture_rdata = capture_rdata;

  // read data, selected by who accessed each memory in the cycle before
  always_ff @(posedge clk) begin
    engine_bank_q <= !active_bank;
    table_read_q <= table_read;
  end

  assign engine_carrier_rdata = engine_bank_q ? carrier_rdata1 : carrier_rdata0;
  assign engine_peaking_rdata = engine_bank_q ? peaking_rdata1 : peaking_rdata0;

  assign table_read_data = ({128{table_read_q[MEMORY_SHAPING]}} & {64'd0, shape_rdata})
                        | ({128{table_read_q[MEMORY_CARRIER_BANK0]}} & carrier_rdata0)
                        | ({128{table_read_q[MEMORY_CARRIER_BANK1]}} & carrier_rdata1)
                        | ({128{table_read_q[MEMORY_PEAKING_BANK0]}} & peaking_rdata0)
                        | ({128{table_read_q[MEMORY_PEAKING_BANK1]}} & peaking_rdata1)
                        | ({128{table_read_q[MEMORY_CAPTURE]}} & capture_rdata);

endmodule
