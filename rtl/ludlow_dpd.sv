module ludlow_dpd
  import ludlow_dpd_pkg::*;
(
  input  logic        tx_valid,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        fb_valid,
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,
  output logic        carrier_valid,
  output logic [15:0] carrier_i,
  output logic [15:0] carrier_q,
  output logic        peaking_valid,
  output logic [15:0] peaking_i,
  output logic [15:0] peaking_q,
  input  logic [11:0] s_axi_awaddr,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_rready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_awready,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  output logic [1:0]  s_axi_bresp,
  output logic [1:0]  s_axi_rresp,
  output logic [31:0] s_axi_rdata,
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                    core_reset_first_n;
  logic                    core_reset_n;
  logic                    axi_reset_first_n;
  logic                    axi_reset_n;

  logic                    request;
  logic                    request_write;
  logic [9:0]              write_address;
  logic [31:0]             write_data;
  logic [3:0]              write_strobe;
  logic [9:0]              read_address;
  logic                    acknowledge;
  logic                    response_error;
  logic [31:0]             response_data;

  logic                    run;
  logic                    auto_swap;
  logic [3:0]              step;
  logic [7:0]              align;
  logic [8:0]              pass_len;
  logic                    update_start;
  logic                    swap_request;
  logic                    active_bank;
  logic                    busy;
  logic                    capture_done;
  logic                    commit_pending;
  logic                    capture_error;
  logic                    carrier_clip;
  logic                    peaking_clip;
  logic [15:0]             pass_cycles;
  logic                    swap;

  logic                    shape_read;
  logic [7:0]              shape_addr;
  logic [63:0]             shape_rdata;
  logic                    coef_read;
  logic [7:0]              coef_addr;
  logic [127:0]            carrier_rdata0;
  logic [127:0]            carrier_rdata1;
  logic [127:0]            peaking_rdata0;
  logic [127:0]            peaking_rdata1;
  logic                    capture_tx_valid;
  logic                    capture_fb_valid;
  logic [127:0]            capture_word;

  logic                    capture_ce;
  logic                    capture_we;
  logic [7:0]              capture_addr;
  logic [127:0]            capture_wdata;
  logic [127:0]            capture_rdata;
  logic                    carrier_ce;
  logic                    carrier_we;
  logic [7:0]              carrier_addr;
  logic [127:0]            carrier_wdata;
  logic [127:0]            carrier_rdata;
  logic                    peaking_ce;
  logic                    peaking_we;
  logic [7:0]              peaking_addr;
  logic [127:0]            peaking_wdata;
  logic [127:0]            peaking_rdata;

  logic [MEMORY_COUNT-1:0] table_read;
  logic [7:0]              table_read_address;
  logic [MEMORY_COUNT-1:0] table_write;
  logic [7:0]              table_write_address;
  logic [127:0]            table_write_data;
  logic [127:0]            table_read_data;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  // The second flop of the core tree runs on axi_clk, so that the core enters and leaves reset only at AXI edges.
  dpd_reset_tree u_core_reset (
    .clk        (core_clk),
    .second_clk (axi_clk),
    .raw_rst_n  (core_rst_n),
    .first_stage(core_reset_first_n),
    .rst_n      (core_reset_n)
  );

  dpd_reset_tree u_axi_reset (
    .clk        (axi_clk),
    .second_clk (axi_clk),
    .raw_rst_n  (axi_rst_n),
    .first_stage(axi_reset_first_n),
    .rst_n      (axi_reset_n)
  );

  // forward path
  dpd_forward u_forward (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .run             (run),
    .tx_valid        (tx_valid),
    .tx_i            (tx_i),
    .tx_q            (tx_q),
    .fb_valid        (fb_valid),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .carrier_valid   (carrier_valid),
    .carrier_i       (carrier_i),
    .carrier_q       (carrier_q),
    .peaking_valid   (peaking_valid),
    .peaking_i       (peaking_i),
    .peaking_q       (peaking_q),
    .shape_read      (shape_read),
    .shape_addr      (shape_addr),
    .shape_rdata     (shape_rdata),
    .coef_read       (coef_read),
    .coef_addr       (coef_addr),
    .active_bank     (active_bank),
    .carrier_rdata0  (carrier_rdata0),
    .carrier_rdata1  (carrier_rdata1),
    .peaking_rdata0  (peaking_rdata0),
    .peaking_rdata1  (peaking_rdata1),
    .capture_tx_valid(capture_tx_valid),
    .capture_fb_valid(capture_fb_valid),
    .capture_word    (capture_word),
    .carrier_clip    (carrier_clip),
    .peaking_clip    (peaking_clip)
  );

  // update engine
  dpd_engine u_engine (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .run             (run),
    .update_start    (update_start),
    .step            (step),
    .align           (align),
    .pass_len        (pass_len),
    .swap_request    (swap_request),
    .auto_swap       (auto_swap),
    .busy            (busy),
    .capture_done    (capture_done),
    .commit_pending  (commit_pending),
    .capture_error   (capture_error),
    .pass_cycles     (pass_cycles),
    .swap            (swap),
    .capture_tx_valid(capture_tx_valid),
    .capture_fb_valid(capture_fb_valid),
    .capture_word    (capture_word),
    .capture_ce      (capture_ce),
    .capture_we      (capture_we),
    .capture_addr    (capture_addr),
    .capture_wdata   (capture_wdata),
    .capture_rdata   (capture_rdata),
    .carrier_ce      (carrier_ce),
    .carrier_we      (carrier_we),
    .carrier_addr    (carrier_addr),
    .carrier_wdata   (carrier_wdata),
    .carrier_rdata   (carrier_rdata),
    .peaking_ce      (peaking_ce),
    .peaking_we      (peaking_we),
    .peaking_addr    (peaking_addr),
    .peaking_wdata   (peaking_wdata),
    .peaking_rdata   (peaking_rdata)
  );

  // register file and table commands
  dpd_registers u_registers (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .axi_rst_n          (axi_reset_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .read_address       (read_address),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_data      (response_data),
    .run                (run),
    .auto_swap          (auto_swap),
    .step               (step),
    .align              (align),
    .pass_len           (pass_len),
    .update_start       (update_start),
    .swap_request       (swap_request),
    .active_bank        (active_bank),
    .busy               (busy),
    .capture_done       (capture_done),
    .commit_pending     (commit_pending),
    .capture_error      (capture_error),
    .carrier_clip       (carrier_clip),
    .peaking_clip       (peaking_clip),
    .pass_cycles        (pass_cycles),
    .swap               (swap),
    .table_read         (table_read),
    .table_read_address (table_read_address),
    .table_write        (table_write),
    .table_write_address(table_write_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data)
  );

  // axi slave
  dpd_axi_slave u_axi (
    .clk             (axi_clk),
    .raw_rst_n       (axi_rst_n),
    .first_rst_n     (axi_reset_first_n),
    .rst_n           (axi_reset_n),
    .core_first_rst_n(core_reset_first_n),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request         (request),
    .request_write   (request_write),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .read_address    (read_address),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // memories
  dpd_memories u_memories (
    .clk                 (core_clk),
    .run                 (run),
    .busy                (busy),
    .active_bank         (active_bank),
    .shape_read          (shape_read),
    .shape_addr          (shape_addr),
    .shape_rdata         (shape_rdata),
    .coef_read           (coef_read),
    .coef_addr           (coef_addr),
    .carrier_rdata0      (carrier_rdata0),
    .carrier_rdata1      (carrier_rdata1),
    .peaking_rdata0      (peaking_rdata0),
    .peaking_rdata1      (peaking_rdata1),
    .engine_capture_ce   (capture_ce),
    .engine_capture_we   (capture_we),
    .engine_capture_addr (capture_addr),
    .engine_capture_wdata(capture_wdata),
    .engine_capture_rdata(capture_rdata),
    .engine_carrier_ce   (carrier_ce),
    .engine_carrier_we   (carrier_we),
    .engine_carrier_addr (carrier_addr),
    .engine_carrier_wdata(carrier_wdata),
    .engine_carrier_rdata(carrier_rdata),
    .engine_peaking_ce   (peaking_ce),
    .engine_peaking_we   (peaking_we),
    .engine_peaking_addr (peaking_addr),
    .engine_peaking_wdata(peaking_wdata),
    .engine_peaking_rdata(peaking_rdata),
    .table_read          (table_read),
    .table_read_address  (table_read_address),
    .table_write         (table_write),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_read_data     (table_read_data)
  );

endmodule
