# Constraints for the block's Liberty views, written by flow/views.tcl at one corner a session. They hold the clocks,
# the functional case analysis and the on-chip variation of the functional mode (constraints/func.sdc and
# constraints/environment.sdc), but no driving cell, load, uncertainty or port budget: the chip's own timing applies
# those to the view's arcs, and a driving cell here would be counted into every arc.
create_clock -name core_clk -period 813.8 [get_ports core_clk]
create_clock -name axi_clk -period 1627.6 [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
