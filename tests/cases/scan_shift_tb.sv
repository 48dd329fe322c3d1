`timescale 1ns/1ps

module scan_shift_tb;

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
  logic        scan_en = 1;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  ludlow_dpd dut (.*);

  localparam int CHAINS = 8;
  localparam int BITS = 256;
  localparam int MAX_CYCLES = 8192;

  int length [CHAINS];
  int errors [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  int given;
  int cycles;
  int failed;
  logic expected;

  // Each chain inverts once per flop, so scan_out after edge e holds the bit shifted in at edge e - length + 1,
  // inverted when the length is odd.
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("scan shift: no +length%0d given", chain);
        $fatal(1);
      end
      length[chain] = given;
      cycles = (length[chain] + BITS > cycles) ? length[chain] + BITS : cycles;
      errors[chain] = 0;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: chains longer than %0d flops", MAX_CYCLES - BITS);
      $fatal(1);
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][edge_index] = $urandom_range(1, 0);
        scan_in[chain] = pattern[chain][edge_index];
      end
      #5 core_clk = 1;
      axi_clk = 1;
      #5 core_clk = 0;
      axi_clk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain] - 1 && edge_index < length[chain] - 1 + BITS) begin
          expected = pattern[chain][edge_index - length[chain] + 1] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("scan shift: chain %0d bit %0d is %b, expected %b", chain,
                       edge_index - length[chain] + 1, scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d inversions, %0d of %0d bits wrong", chain, length[chain], length[chain],
               errors[chain], BITS);
      if (errors[chain] != 0)
        failed++;
    end
    if (failed != 0) begin
      $display("scan shift FAILED: %0d of %0d chains do not flush", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift passed: %0d chains flushed %0d bits each", CHAINS, BITS);
    $finish;
  end

endmodule
