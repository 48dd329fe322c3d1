# Functional mode of the speed grade fast (Ludlow-DPD specification, section Speed grade fast): core_clk at
# 1351.68 MHz, axi_clk at half that. The port budgets keep the picoseconds of the release grade (constraints/func.sdc),
# since the neighbouring blocks' delays do not shrink with this block's clock; the budgets in percent of a period
# (resets, scan ports) follow the grade's periods.
# core_clk
create_clock -name core_clk -period 739.8 [get_ports core_clk]
set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# axi_clk, rising edges on every second core_clk edge
create_clock -name axi_clk -period 1479.6 [get_ports axi_clk]
set_clock_uncertainty -setup 44.4 [get_clocks axi_clk]
set_clock_uncertainty -hold 8.0 [get_clocks axi_clk]

# Skew between the two clock pins: axi_clk may reach the block's pin up to 20 ps earlier or later than core_clk, at
# every corner (Ludlow-DPD specification, section Clock pins and skew). The skew is carried as inter-clock uncertainty
# in both directions. The timer takes an inter-clock uncertainty in place of the capturing clock's own, so each value
# below is the capturing clock's own uncertainty (3% of its period for setup, rounded up to 0.1 ps, and 8 ps for
# hold) plus the 20 ps.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup 64.4
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold 28.0
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 42.2
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold 28.0

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# transmit input
set_input_delay {*}$core -max 285.0 [get_ports {tx_valid tx_i[*] tx_q[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {tx_valid tx_i[*] tx_q[*]}]

# feedback input
set_input_delay {*}$core -max 410.0 [get_ports {fb_valid fb_i[*] fb_q[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {fb_valid fb_i[*] fb_q[*]}]

# drives
set_output_delay {*}$core -max 325.0 [get_ports {carrier_* peaking_*}]
set_output_delay {*}$core -min 0.0 [get_ports {carrier_* peaking_*}]

# axi4-lite
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rresp[*] s_axi_rdata[*]}]
set_input_delay {*}$axi -max 900.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 900.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# resets
set_input_delay {*}$core -max 369.9 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$axi -max 739.8 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0.0 [get_ports axi_rst_n]

# scan ports, chain 7 on axi_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 148.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 148.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$axi -max 296.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi -max 296.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[7]}]
