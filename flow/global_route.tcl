source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set_thread_count $threads
open_corners $build_dir/cts.odb 1
estimate_parasitics -placement
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# global route
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_iterations $route_iterations -congestion_report_file $build_dir/route_congestion.rpt -verbose

# timing repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
legalize
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/global_route.odb
