source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set_thread_count $threads
open_corners $build_dir/cts.odb 1
estimate_parasitics -placement
read_sdc $sdc_dir/func.sdc
set block [ord::get_db_block]

# global route
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_iterations $route_iterations -congestion_report_file $build_dir/route_congestion.rpt -verbose

# timing repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
legalize

# The incremental route after repair ended with overflow in r11 (GRT-0116) where the full route before it had none,
# so every net is routed again. That takes well under a minute here.
global_route -congestion_iterations $route_iterations -congestion_report_file $build_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The full route moves nets that the repair timed (r12: setup from 0 to -72.7 ps), so its routes are repaired again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100

repair_timing -hold -hold_margin $hold_margin_ps
legalize
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# clock pins over the tree's slew target on the global routes, for the log: the tree was split on placement estimates
set slow_pins 0
set worst 0.0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $clock_pin_slew_ps} {
    incr slow_pins
    puts [format "clock pin slew %.1f ps at %s" $slew [get_full_name $pin]]
  }
}
puts [format "clock pins over %.0f ps on the global routes: %d, worst %.1f ps" $clock_pin_slew_ps $slow_pins $worst]
write_db $build_dir/global_route.odb
