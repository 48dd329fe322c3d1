# Constraints for the Liberty views of the speed grade fast, written by flow/views.tcl at one corner a session. They
# hold the clocks and the functional case analysis of the functional mode (constraints/fast/func.sdc), but no driving
# cell, load, uncertainty, port budget or derate: the chip's own timing applies those to the view's arcs, and a
# driving cell here would be counted into every arc. The arcs are nominal, so the chip applies its own on-chip
# variation to them.
create_clock -name core_clk -period 739.8 [get_ports core_clk]
create_clock -name axi_clk -period 1479.6 [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
