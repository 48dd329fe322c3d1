source flow/settings.tcl
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set failures {}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc fail {message} {
  global failures
  lappend failures $message
}

# settings
if {$target_utilization != 0.54} {
  fail "settings: starting utilization $target_utilization, target 0.54"
}
if {$aspect_ratio != 2.0} {
  fail "settings: aspect ratio $aspect_ratio, target 2"
}
foreach {name layers} [list signal $signal_layers clock $clock_layers] {
  if {[lindex $layers end] ni {M1 M2 M3 M4 M5 M6 M7}} {
    fail "settings: $name routing up to [lindex $layers end], target M7 at most"
  }
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    fail "settings: pins on $layer"
  }
}

# outline, long west to east
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  if {abs($ratio - 2.0) > 0.005} {
    fail [format "outline: %s is %.3f x %.3f um, ratio %.4f" $name [um [$box dx]] [um [$box dy]] $ratio]
  }
}

# The outline is fixed at RTL freeze (README, RTL freeze): the core that 54% starting utilization gives on a 2:1
# rectangle for the frozen netlist, and the die with its margin.
foreach {name box width height} [list die $die 240.840 120.420 core $core 232.200 116.100] {
  if {abs([um [$box dx]] - $width) > 0.0005 || abs([um [$box dy]] - $height) > 0.0005} {
    fail [format "outline: %s is %.3f x %.3f um, frozen at %.3f x %.3f um" $name [um [$box dx]] [um [$box dy]] \
      $width $height]
  }
}

# Starting utilization counts the cells of the floorplan, so the database of that stage is read beside this one.
set start [odb::dbDatabase_create]
odb::read_db $start $build_dir/floorplan.odb
set used 0
foreach inst [[[$start getChip] getBlock] getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {abs($utilization - 54.0) > $utilization_tolerance} {
  fail [format "utilization: %.2f%% at the floorplan, target 54%%" $utilization]
}

# macros on the south edge, west to east, with their pin edges toward their logic
set plan {u_shaping MY u_capture R0 u_carrier_bank0 MY u_carrier_bank1 R0 u_peaking_bank0 MY u_peaking_bank1 R0}
set macros {}
foreach {name orient} $plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*.$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macros: [llength $found] match $name"
    continue
  }
  set inst [lindex $found 0]
  lappend macros $inst
  if {[$inst getOrient] ne $orient} {
    fail "macros: $name is [$inst getOrient], plan $orient"
  }
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    fail "macros: $name is not on the south core edge"
  }
}
set previous ""
foreach inst $macros {
  set box [$inst getBBox]
  if {$previous ne ""} {
    set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {$gap < 0 || ($gap > 0.001 && $gap < 14.0)} {
      fail [format "keep-out: %.3f um between [$previous getName] and [$inst getName]" $gap]
    }
  }
  set previous $inst
}
if {[llength $macros]} {
  set west [um [expr {[[[lindex $macros 0] getBBox] xMin] - [$core xMin]}]]
  set east [um [expr {[$core xMax] - [[[lindex $macros end] getBBox] xMax]}]]
  set north [um [expr {[$core yMax] - [[[lindex $macros 1] getBBox] yMax]}]]
  foreach {edge gap} [list west $west east $east north $north] {
    if {$gap > 0.001 && $gap < 14.0} {
      fail [format "keep-out: %.3f um of rows %s of the macros" $gap $edge]
    }
  }
}

# no row within the halo of a macro
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu [expr {$macro_row_halo - 0.01}]]
    if {[$rbox xMin] < [$box xMax] + $halo && [$rbox xMax] > [$box xMin] - $halo &&
        [$rbox yMin] < [$box yMax] + $halo && [$rbox yMax] > [$box yMin] - $halo} {
      fail "keep-out: row [$row getName] inside the halo of [$inst getName]"
    }
  }
}

# pin sides
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "pins: supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set box [$bterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set edge [expr {$x == [$die xMin] || [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  switch -glob $name {
    tx_* {set want west; set half north}
    fb_* {set want west; set half south}
    carrier_* {set want east; set half north}
    peaking_* {set want east; set half south}
    s_axi_* {set want north; set half ""}
    *_clk - *_rst_n {set want north; set half middle}
    scan_* {set want south; set half ""}
    default {set want ""; set half ""}
  }
  if {$edge ne $want} {
    fail "pins: $name on the $edge edge, plan $want"
  }
  if {($half eq "north" && $y < $middle_y) || ($half eq "south" && $y > $middle_y) ||
      ($half eq "middle" && abs($x - $middle_x) > [$die dx] / 10)} {
    fail "pins: $name outside the $half part of the $want edge"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni {M1 M2 M3 M4 M5 M6 M7}} {
        fail "pins: $name on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# Power on M1, M2, M8 and M9 only. The pads that pdngen adds inside its via stacks (DRCFILL) belong to the vias.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL" && [[$box getTechLayer] getName] ni {M1 M2 M8 M9}} {
        fail "grid: [$net getName] has a wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# routed signal wires stay on M1 to M7
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getName] in {M8 M9}} {
      fail "routing: [$net getName] on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# scan: every flop a scan flop, every scan enable on scan_en, and SI from the flop itself until the chains are stitched
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc source_net {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}
# A spare flop (flow/spares.tcl) stays out of the chains with its data, scan and clock pins on a spare tie cell.
proc spare_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
      return [expr {[string match spare_* [$driver getName]] && [string match TIELO* [[$driver getMaster] getName]]}]
    }
  }
  return 0
}
set scan_enable [$block findNet scan_en]
set flops 0
set own 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "scan: [$inst getName] is a plain flop"
  }
  if {[string match spare_* [$inst getName]] && [string match SDF* $master]} {
    foreach pin {CLK D SE SI} {
      if {![spare_tied [$inst findITerm $pin]]} {
        fail "scan: spare flop [$inst getName]/$pin is not on a spare tie cell"
      }
    }
    incr spare_flops
    continue
  }
  if {[string match SDF* $master] || [string match ICG* $master]} {
    if {[source_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
      fail "scan: [$inst getName]/SE is not on scan_en"
    }
  }
  if {[string match SDF* $master]} {
    incr flops
    if {[scan_source [$inst findITerm SI]] eq [$inst getName]} {
      incr own
    }
  }
}
puts "spare flops outside the chains, tied: $spare_flops"
if {$own == $flops} {
  puts "note: the chains are not stitched yet ($flops scan flops with SI on their own QN)"
} elseif {$own} {
  fail "scan: $own of $flops scan flops are outside the chains"
}

if {[llength $failures]} {
  puts "floorplan check FAILED on $database:"
  foreach failure [lrange $failures 0 49] {
    puts "  $failure"
  }
  exit 1
}
puts "floorplan check passed on $database"
