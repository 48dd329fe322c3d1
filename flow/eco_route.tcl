source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set_thread_count $threads
read_db $build_dir/eco_global_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# An incremental detailed route can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch. flow/eco.sh then names each such pin here, one a line, and the wires of their nets are routed again too.
set rerouted 0
foreach pin [split [string trim $::env(ECO_REROUTE)] \n] {
  if {$pin eq ""} {
    continue
  }
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_route: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_route: no net on pin $pin"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco_route: wires of $rerouted more nets destroyed"

detailed_route -droute_end_iter $detail_route_iterations -output_drc $build_dir/eco_drc.rpt -verbose 1
write_db $build_dir/eco_route.odb
check_antennas -report_file $build_dir/eco_antenna.rpt
filler_placement $fill_cells
global_connect
write_db $build_dir/eco.odb
