`timescale 1ns/100fs

module reset_x_tb;

  logic        tx_valid = 0;
  logic [15:0] tx_i = 0;
  logic [15:0] tx_q = 0;
  logic        fb_valid = 0;
  logic [15:0] fb_i = 0;
  logic [15:0] fb_q = 0;
  wire         carrier_valid;
  wire  [15:0] carrier_i;
  wire  [15:0] carrier_q;
  wire         peaking_valid;
  wire  [15:0] peaking_i;
  wire  [15:0] peaking_q;
  logic [11:0] s_axi_awaddr = 0;
  logic [11:0] s_axi_araddr = 0;
  logic        s_axi_awvalid = 0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_bready = 0;
  logic        s_axi_arvalid = 0;
  logic        s_axi_rready = 0;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [1:0]  s_axi_bresp;
  wire  [1:0]  s_axi_rresp;
  wire  [31:0] s_axi_rdata;
  logic        core_clk = 0;
  logic        axi_clk = 0;
  logic        core_rst_n = 1;
  logic        axi_rst_n = 1;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  ludlow_dpd dut (.*);

  localparam real CORE_PERIOD = 0.8138;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int TREE_DEPTH = 2;
  localparam int WATCH_CYCLES = 32;

  // axi_clk rises on every second core_clk rising edge
  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = 1;
    axi_clk = !axi_clk;
    #(CORE_PERIOD / 2.0);
    core_clk = 0;
  end

  // samples carry known values from the start
  always @(negedge core_clk) begin
    tx_valid <= 1;
    tx_i <= $urandom;
    tx_q <= $urandom;
    fb_valid <= 1;
    fb_i <= $urandom;
    fb_q <= $urandom;
  end

  // plain vectors for names, since Icarus mishandles string variables in tasks and case items
  logic [8*8-1:0] scenario;
  int             errors = 0;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // The core domain drives the forward valids and chains 0 to 6, the AXI domain the responses and chain 7. The
  // ready outputs follow either reset, so they are checked in every phase.
  task automatic check(input logic [8*12-1:0] phase, input bit core_side, input bit axi_side);
    logic [8:0] core_outputs;
    logic [2:0] ready_outputs;
    logic [6:0] axi_outputs;
    core_outputs = {carrier_valid, peaking_valid, scan_out[6:0]};
    ready_outputs = {s_axi_awready, s_axi_wready, s_axi_arready};
    axi_outputs = {s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, scan_out[7]};
    if ((core_side && ^core_outputs === 1'bx) || ^ready_outputs === 1'bx || (axi_side && ^axi_outputs === 1'bx)) begin
      if (errors < 10)
        $display({"reset x: %0s, %0s at %.1f ns: carrier_valid %b peaking_valid %b scan_out %b ready %b",
                  " bvalid %b rvalid %b bresp %b rresp %b"}, scenario, phase, $realtime, carrier_valid, peaking_valid,
                 scan_out, ready_outputs, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp);
      errors++;
    end
  endtask

  // Both ports go low after an AXI edge for their minimum length, 4 core cycles or 2 AXI cycles. A reset ends when its
  // tree releases, two cycles of its own clock after the port. From an unknown start a lone reset leaves the other
  // domain unknown, so only its own outputs are checked then.
  task automatic apply_reset(input logic [8*12-1:0] phase, input bit core_side, input bit axi_side, input bit every_output);
    @(posedge axi_clk);
    @(negedge core_clk);
    core_rst_n = !core_side;
    axi_rst_n = !axi_side;
    wait_core(CORE_RESET_CYCLES);
    core_rst_n = 1;
    axi_rst_n = 1;
    wait_core(axi_side ? 2 * TREE_DEPTH : TREE_DEPTH);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      check(phase, core_side || every_output, axi_side || every_output);
      wait_core(1);
    end
  endtask

  // a write of STEP, whose response stays on the outputs because bready is low
  task automatic start_write();
    @(negedge core_clk);
    s_axi_awaddr = 12'h008;
    s_axi_wdata = 32'h3;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    for (int cycle = 0; cycle < 16 && !s_axi_awready; cycle++)
      wait_core(1);
    if (s_axi_awready !== 1'b1) begin
      $display("reset x: %0s, the write was not accepted", scenario);
      errors++;
    end
    wait_core(2);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
  endtask

  initial begin
    if (!$value$plusargs("reset=%s", scenario))
      scenario = "both";

    // the run proves nothing unless the outputs start unknown
    @(negedge core_clk);
    if (^{carrier_valid, s_axi_bvalid} !== 1'bx) begin
      $display("reset x FAILED: %0s, the outputs are known before any reset", scenario);
      $fatal(1);
    end

    if (scenario == "both") begin
      apply_reset("from x", 1, 1, 1);
      start_write();
      apply_reset("in a write", 1, 1, 1);
    end else if (scenario == "core") begin
      apply_reset("from x", 1, 0, 0);
      apply_reset("power-on", 1, 1, 1);
      start_write();
      apply_reset("in a write", 1, 0, 1);
    end else if (scenario == "axi") begin
      apply_reset("from x", 0, 1, 0);
      apply_reset("power-on", 1, 1, 1);
      start_write();
      apply_reset("in a write", 0, 1, 1);
    end else begin
      $display("reset x: unknown scenario %0s", scenario);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("reset x FAILED: %0s, %0d samples with an unknown control output", scenario, errors);
      $fatal(1);
    end
    $display("reset x passed: %0s", scenario);
    $finish;
  end

endmodule
