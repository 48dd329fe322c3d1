# test clock on both clock pins
create_clock -name test_clk -period 10000.0 [get_ports {core_clk axi_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks test_clk]
set_clock_uncertainty -hold 8.0 [get_clocks test_clk]

# Every scan flop and clock gate takes its test input while shifting.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

# every port at a fifth of the test period
set_input_delay {*}$test -max 2000.0 [all_inputs -no_clocks]
set_input_delay {*}$test -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$test -max 2000.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
