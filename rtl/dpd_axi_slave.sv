module dpd_axi_slave
  import ludlow_dpd_pkg::*;
(
  input  logic        clk,
  input  logic        raw_rst_n,
  input  logic        first_rst_n,
  input  logic        rst_n,
  input  logic        core_first_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_address,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic awvalid_q;
  logic wvalid_q;
  logic arvalid_q;
  logic write_waiting;
  logic write_ready;
  logic read_ready;
  logic write_taken;
  logic read_taken;
  logic accepted_write;
  logic accepted;
  logic pending;
  logic idle;
  logic core_in_reset;
  logic ready_allowed;
  logic response_clear;
  logic respond;
  logic respond_write;
  logic respond_error;
  logic load_read_data;
  logic write_clk;
  logic read_clk;
  logic read_data_clk;

  // pin registers
  always_ff @(posedge clk) begin
    awvalid_q <= s_axi_awvalid;
    wvalid_q <= s_axi_wvalid;
    arvalid_q <= s_axi_arvalid;
  end

  dpd_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_ready),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= s_axi_awaddr[11:2];
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  dpd_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_ready),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= s_axi_araddr[11:2];
  end

  // address and write data handshake
  assign core_in_reset = !core_rst_n;
  assign idle = !(write_ready || read_ready || write_taken || read_taken || pending || s_axi_bvalid || s_axi_rvalid);
  assign write_waiting = awvalid_q && wvalid_q;

  // Ready also reads the AXI reset port and the first flop of each reset tree, so that it is already low when the
  // slave or the core enters reset.
  assign ready_allowed = raw_rst_n && first_rst_n && core_first_rst_n && core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_taken <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      write_ready <= idle && ready_allowed && write_waiting;
      read_ready <= idle && ready_allowed && arvalid_q && !write_waiting;
      write_taken <= write_ready;
      read_taken <= read_ready;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // the handshake is confirmed a cycle late from the pin registers, because a master in reset may
  // drop its valids while ready is high
  assign accepted_write = write_taken && awvalid_q && wvalid_q;
  assign accepted = accepted_write || (read_taken && arvalid_q);

  always_ff @(posedge clk) begin
    if (write_taken || read_taken) begin
      request_write <= write_taken;
    end
  end

  // a core reset clears the request flag too, so that the held command is never taken after it
  always_ff @(posedge clk) begin
    if (!rst_n || core_in_reset) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (accepted) begin
      request <= !request;
      pending <= 1'b1;
    end else if (acknowledge == request) begin
      pending <= 1'b0;
    end
  end

  // responses
  assign respond = core_in_reset ? (accepted || pending) : (pending && acknowledge == request);
  assign respond_write = accepted ? accepted_write : request_write;
  assign respond_error = core_in_reset || response_error;

  // The responses also clear while the AXI reset port or the first reset flop is low, so that no response is shown
  // after an edge that samples the reset.
  assign response_clear = !rst_n || !raw_rst_n || !first_rst_n;

  always_ff @(posedge clk) begin
    if (response_clear) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (respond && respond_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= respond_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_clear) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else if (respond && !respond_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= respond_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  assign load_read_data = !rst_n || (respond && !respond_write);

  dpd_clock_gate u_read_data_gate (
    .clk        (clk),
    .enable     (load_read_data),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= core_in_reset ? '0 : response_data;
    end
  end

endmodule
