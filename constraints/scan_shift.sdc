# The tester's one clock reaches both clock pins. It is defined at each pin, so that the skew between the two pins is
# timed as in the functional mode: paths from registers on the core_clk pin to registers on the axi_clk pin and back
# are inter-clock paths of two clocks of one waveform.
create_clock -name test_clk -period 10000.0 [get_ports core_clk]
create_clock -name test_axi_clk -period 10000.0 [get_ports axi_clk]
set_clock_uncertainty -setup 300.0 [get_clocks {test_clk test_axi_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {test_clk test_axi_clk}]

# Skew between the two clock pins: axi_clk may reach the block's pin up to 20 ps earlier or later than core_clk, in
# scan shift as in the functional mode (Ludlow-DPD specification, section Clock pins and skew). The timer takes an
# inter-clock uncertainty in place of the capturing clock's own, so each value is the clock's own uncertainty plus the
# 20 ps.
set_clock_uncertainty -from [get_clocks test_clk] -to [get_clocks test_axi_clk] -setup 320.0
set_clock_uncertainty -from [get_clocks test_clk] -to [get_clocks test_axi_clk] -hold 28.0
set_clock_uncertainty -from [get_clocks test_axi_clk] -to [get_clocks test_clk] -setup 320.0
set_clock_uncertainty -from [get_clocks test_axi_clk] -to [get_clocks test_clk] -hold 28.0

# Every scan flop and clock gate takes its test input while shifting.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]
set test_axi [at_mean_arrival test_axi_clk]

# every port at a fifth of the test period, against the clock of the pin whose registers it meets, as in the
# functional mode: the AXI4-Lite ports, the AXI reset and chain 7 on axi_clk, the others on core_clk
set core_inputs [get_ports {tx_valid tx_i[*] tx_q[*] fb_valid fb_i[*] fb_q[*] core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {carrier_* peaking_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready axi_rst_n scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rresp[*] s_axi_rdata[*] scan_out[7]}]
set_input_delay {*}$test -max 2000.0 $core_inputs
set_input_delay {*}$test -min 0.0 $core_inputs
set_output_delay {*}$test -max 2000.0 $core_outputs
set_output_delay {*}$test -min 0.0 $core_outputs
set_input_delay {*}$test_axi -max 2000.0 $axi_inputs
set_input_delay {*}$test_axi -min 0.0 $axi_inputs
set_output_delay {*}$test_axi -max 2000.0 $axi_outputs
set_output_delay {*}$test_axi -min 0.0 $axi_outputs
