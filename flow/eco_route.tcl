source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set_thread_count $threads
read_db $build_dir/eco_global_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Should the detailed route still stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch, flow/eco.sh names each such pin here, one a line, and the wires of their nets are routed again too.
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

# The router stopped here on DRT-1231 in r22 and r23, each time at the SE or SI pin of a scan flop that the ECO had
# not touched. Those pins are about 1 um wide, with an M2 strap inside the cell and a single access point at one
# end, and the kept route of their net ended at a gcell line that crosses the pin, with the access point on the far
# side. In a later iteration the router then works the region on the near side of that line: it finds the pin
# through the route's end on the line, but takes the pin's access points only from inside its region, and stops.
# Every kept net whose route ends on a gcell line over one of its pins, with each access point of that pin on the
# other side, is therefore routed again from its global route, as a net that the ECO touched is.
proc access_point_at {inst point} {
  lassign $point px py
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $px}] [expr {[$box yMin] + $py}]] }
    MX { return [list [expr {[$box xMin] + $px}] [expr {[$box yMin] + $height - $py}]] }
    MY { return [list [expr {[$box xMin] + $width - $px}] [expr {[$box yMin] + $py}]] }
    R180 { return [list [expr {[$box xMin] + $width - $px}] [expr {[$box yMin] + $height - $py}]] }
  }
  error "eco_route: orientation [$inst getOrient] of [$inst getName]"
}
# straight pieces {layer x0 y0 x1 y1} of a net's route
proc route_pieces {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set last ""
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    switch $op {
      0 - 3 {
        set layer [[$decoder getLayer] getName]
        set last ""
      }
      1 - 2 {
        set layer [[$decoder getLayer] getName]
        set last [lrange [$decoder getPoint] 0 1]
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          lappend pieces [list $layer {*}$last {*}$point]
        }
        set last $point
      }
      6 {
        set last [lrange [$decoder getPoint] 0 1]
        set layer [[[$decoder getVia] getTopLayer] getName]
      }
      7 {
        set last [lrange [$decoder getPoint] 0 1]
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      }
    }
  }
  return $pieces
}
# whether a piece ends on line value along axis (0: x, 1: y) inside the box, with the access points all on one side
proc ends_across {pieces box axis value points} {
  set low 0
  set high 0
  foreach point $points {
    set coordinate [lindex $point $axis]
    if {$coordinate <= $value} {
      incr low
    }
    if {$coordinate >= $value} {
      incr high
    }
  }
  if {$low && $high} {
    return 0
  }
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    if {$layer ni {M1 M2}} {
      continue
    }
    if {$axis == 0 && $y0 == $y1 && ($x0 == $value || $x1 == $value) && $y0 >= [$box yMin] && $y0 <= [$box yMax]} {
      return 1
    }
    if {$axis == 1 && $x0 == $x1 && ($y0 == $value || $y1 == $value) && $x0 >= [$box xMin] && $x0 <= [$box xMax]} {
      return 1
    }
  }
  return 0
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "eco_route: no gcell grid"
}
set lines [list [$grid getGridX] [$grid getGridY]]
set cut_pins 0
set cut_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pieces ""
  set cut 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set points [lmap point [$iterm getPrefAccessPoints] {access_point_at $inst [$point getPoint]}]
    if {![llength $points]} {
      continue
    }
    set box [$iterm getBBox]
    foreach axis {0 1} low [list [$box xMin] [$box yMin]] high [list [$box xMax] [$box yMax]] {
      foreach value [lindex $lines $axis] {
        if {$value <= $low || $value >= $high} {
          continue
        }
        if {$pieces eq ""} {
          set pieces [route_pieces $wire]
        }
        if {[ends_across $pieces $box $axis $value $points]} {
          set cut 1
        }
      }
    }
    if {$cut} {
      incr cut_pins
      break
    }
  }
  if {$cut} {
    odb::dbWire_destroy $wire
    incr cut_nets
  }
}
puts "eco_route: wires of $cut_nets more nets destroyed, whose routes end on a gcell line over a pin away from its access points"

detailed_route -droute_end_iter $detail_route_iterations -output_drc $build_dir/eco_drc.rpt -verbose 1
write_db $build_dir/eco_route.odb
check_antennas -report_file $build_dir/eco_antenna.rpt
filler_placement $fill_cells
global_connect
write_db $build_dir/eco.odb
