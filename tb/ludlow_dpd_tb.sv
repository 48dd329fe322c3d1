`timescale 1ns/1ps

module ludlow_dpd_tb;

  import ludlow_dpd_bench::*;

  ludlow_dpd_ports ports ();

  ludlow_dpd dut (
    .core_clk(ports.core_clk),
    .axi_clk(ports.axi_clk),
    .core_rst_n(ports.core_rst_n),
    .axi_rst_n(ports.axi_rst_n),
    .tx_valid(ports.tx_valid),
    .tx_i(ports.tx_i),
    .tx_q(ports.tx_q),
    .fb_valid(ports.fb_valid),
    .fb_i(ports.fb_i),
    .fb_q(ports.fb_q),
    .carrier_valid(ports.carrier_valid),
    .carrier_i(ports.carrier_i),
    .carrier_q(ports.carrier_q),
    .peaking_valid(ports.peaking_valid),
    .peaking_i(ports.peaking_i),
    .peaking_q(ports.peaking_q),
    .s_axi_awaddr(ports.s_axi_awaddr),
    .s_axi_awvalid(ports.s_axi_awvalid),
    .s_axi_awready(ports.s_axi_awready),
    .s_axi_wdata(ports.s_axi_wdata),
    .s_axi_wstrb(ports.s_axi_wstrb),
    .s_axi_wvalid(ports.s_axi_wvalid),
    .s_axi_wready(ports.s_axi_wready),
    .s_axi_bresp(ports.s_axi_bresp),
    .s_axi_bvalid(ports.s_axi_bvalid),
    .s_axi_bready(ports.s_axi_bready),
    .s_axi_araddr(ports.s_axi_araddr),
    .s_axi_arvalid(ports.s_axi_arvalid),
    .s_axi_arready(ports.s_axi_arready),
    .s_axi_rdata(ports.s_axi_rdata),
    .s_axi_rresp(ports.s_axi_rresp),
    .s_axi_rvalid(ports.s_axi_rvalid),
    .s_axi_rready(ports.s_axi_rready),
    .scan_en(ports.scan_en),
    .scan_in(ports.scan_in),
    .scan_out(ports.scan_out)
  );

  // clocks
  real period_ns;

  initial begin
    ports.core_clk = 0;
    ports.axi_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8138;
    forever begin
      #(period_ns / 2.0);
      ports.core_clk = 1;
      ports.axi_clk = !ports.axi_clk;
      #(period_ns / 2.0);
      ports.core_clk = 0;
    end
  end

  initial begin
    dpd_bench bench;
    bench = new(ports);
    bench.run();
  end

endmodule
