source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set_thread_count $threads
open_corners $build_dir/route.odb 1
set block [ord::get_db_block]

# parasitics of the routed database at both corners, extracted at the end of the route stage
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/route.spef
}
read_sdc constraints/func.sdc
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair works on the global routes. Pin swaps and buffer removal are left out, since they rewire cells that keep
# their place and their wires.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# An output port whose net also feeds logic inside gets a buffer of its own, so that the port meets no logic. The
# port keeps its net, which bears its name, and the driver and the loads inside move to a new net ahead of the buffer:
# a netlist in which the inside net kept the port's name would drive the port twice.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {!$loads} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + 1000), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 1000), [$core yMax] - 1000)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] port_buffer_[incr port_buffers]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inside [odb::dbNet_create $block port_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inside
  }
  [$buffer findITerm A] connect $inside
  [$buffer findITerm Y] connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $port_buffers output ports buffered"
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -skip_pin_swap -skip_buffer_removal

# Unchanged cells are locked around detailed placement, so that only new and resized cells move.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added or resized"

# wires of every net on a new or resized cell
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
write_db $build_dir/eco_global_route.odb
