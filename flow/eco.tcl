source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
# A level's own setup margin for the ECO (make ECO_SETUP_MARGIN_PS): the grade fast's final route took 4.6 ps from the
# second round's repair in r36, so it repairs with a larger one.
if {[info exists ::env(ECO_SETUP_MARGIN_PS)] && $::env(ECO_SETUP_MARGIN_PS) ne ""} {
  set eco_setup_margin_ps $::env(ECO_SETUP_MARGIN_PS)
}
set_thread_count $threads
# Round 2 repairs round 1's routes on their own extraction, since round 1 times its new cells on estimated wires.
set eco_round $::env(ECO_ROUND)
set eco_input [dict get {1 route 2 eco_round1} $eco_round]
open_corners $build_dir/$eco_input.odb 1
set block [ord::get_db_block]

# parasitics of the routed database at both corners
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/$eco_input.spef
}
read_sdc $sdc_dir/func.sdc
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
puts "eco: round $eco_round, $port_buffers output ports buffered"

# Every load of an input port other than a buffer moves behind a new buffer, at the first such load.
set input_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set gates {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]]} {
      lappend gates $iterm
    }
  }
  if {![llength $gates]} {
    continue
  }
  set box [[lindex $gates 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] input_buffer_[incr input_buffers]]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inside [odb::dbNet_create $block input_net_$input_buffers]
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $inside
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inside
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: round $eco_round, $input_buffers input ports buffered"

# The tree was balanced on placement estimates of its wires, and the routed subtree means at the slow corner came out
# 37 ps apart where the tree stage had left them 18 ps apart (r10). Each subtree of a tap or clock gate is therefore
# brought to the core_clk mean once more on the extracted routes: delay buffers are added at the top of an early
# subtree and taken from the top of a late one. One pass only, since the extraction does not cover the new wires.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The top of a gated subtree is the first delay buffer ahead of the gate's clock pin, or that pin.
proc subtree_top {iterm} {
  set load $iterm
  while {1} {
    set inst [[driver_of [$load getNet]] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set top [$inst findITerm CLK]
      while {1} {
        set driver [[driver_of [$top getNet]] getInst]
        if {![string match clock_delay_* [$driver getName]] && ![string match clock_balance_* [$driver getName]]} {
          return $top
        }
        if {[llength [lmap pin [[$top getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]] != 1} {
          return $top
        }
        set top [$driver findITerm A]
      }
    }
    # An ungated register is a subtree of its own, grouped with the others on its net: the top of its branch of the
    # tree can be a delay buffer that the gated subtrees below the branch share.
    if {[string match *_clk_tap* [$inst getName]]} {
      return $iterm
    }
    set load [$inst findITerm A]
  }
}

set slow_corner [lindex [dict keys $corners] 0]
set subtrees [dict create]
set direct [dict create]
set direct_latencies [dict create]
set core_sum 0.0
set core_count 0
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corner_times} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set latency [expr {1e12 * [dict get $corner_times $slow_corner]}]
    set top [subtree_top $iterm]
    if {$top eq $iterm} {
      dict lappend direct [[$iterm getNet] getName] $iterm
      dict lappend direct_latencies [[$iterm getNet] getName] $latency
    } else {
      dict lappend subtrees $top $latency
    }
    if {$clock eq "core_clk"} {
      set core_sum [expr {$core_sum + $latency}]
      incr core_count
    }
  }
}
set target [expr {$core_sum / $core_count}]
# round 2 leaves the tree alone, since nothing after it extracts the new clock wires
if {$eco_round != 1} {
  set subtrees {}
  set direct {}
}
set rewired {}
set added 0
set removed 0
set delay_count 0
dict for {top latencies} $subtrees {
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set steps [expr {int(round(($target - $mean) / $clock_delay_step_ps))}]
  set net [$top getNet]
  set box [$top getBBox]
  for {set i 0} {$i < $steps} {incr i} {
    set name clock_balance_${eco_round}_[incr delay_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_cell] $name]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $top disconnect
    $top connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend rewired $net
    set net $output
    incr added
  }
  for {set i 0} {$i < -$steps} {incr i} {
    set inst [$top getInst]
    if {![string match clock_delay_* [$inst getName]] && ![string match clock_balance_* [$inst getName]]} {
      break
    }
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set top [lindex $loads 0]
    $top disconnect
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $top connect $net
    lappend rewired $net
    incr removed
  }
}
# ungated registers that share a net get their delay buffers as one group
dict for {name loads} $direct {
  set latencies [dict get $direct_latencies $name]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set steps [expr {int(round(($target - $mean) / $clock_delay_step_ps))}]
  set net [[lindex $loads 0] getNet]
  set box [[lindex $loads 0] getBBox]
  for {set i 0} {$i < $steps} {incr i} {
    set name clock_balance_${eco_round}_[incr delay_count]
    set cell [expr {$i == $steps - 1 && [llength $loads] > 1 ? $clock_delay_drive_cell : $clock_delay_cell}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend rewired $net
    set net $output
    incr added
  }
  if {$steps > 0} {
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
  }
}
puts [format "eco: round $eco_round, clock subtrees balanced to the core_clk mean of %.1f ps at %s, %d delay buffers added, %d removed" \
  $target $slow_corner $added $removed]

# scan_en is held at 0 here, which hides the edges on its nets, and the tree stage hung the gates' clones on them.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5

# repair_design finds slew misses on the extracted wires but buffers by its own wire estimate (EST-0027), so a net
# whose extracted wire breaks the slew limit while the estimate meets it keeps the miss: in r26 the 50 um net into
# u_memories.cell_1058/B routed with 33 fF of wire (23 fF in r25) and reached 343 ps against 320. Each load pin still
# over its limit moves behind a buffer halfway between the net's driver and the pin.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_loads [dict create]
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name] || [set inst [$block findInst $inst_name]] eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  dict lappend slew_loads [$net getName] $iterm
}
set slew_buffers 0
dict for {net_name loads} $slew_loads {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    set box [$iterm getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  set box [$driver getBBox]
  set x [expr {([$box xCenter] + $x / [llength $loads]) / 2}]
  set y [expr {([$box yCenter] + $y / [llength $loads]) / 2}]
  incr slew_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] slew_buffer_${eco_round}_$slew_buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block slew_net_${eco_round}_$slew_buffers]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: round $eco_round, [dict size $slew_loads] nets over the slew limit after repair_design, $slew_buffers buffered"
set_case_analysis 0 [get_ports scan_en]
# Rebuffering reads each net's tree from the global routes, and in the grade fast's second round it stopped on a net
# whose route reached one of its two pins (RSZ-0074). The repair then goes on from where it stopped, without buffering.
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_pin_swap -skip_buffer_removal} \
    message]} {
  puts "eco: round $eco_round, setup repair stopped ($message), again without buffering"
  repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_pin_swap -skip_buffer_removal \
    -skip_buffering
}

repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_pin_swap -skip_buffer_removal

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Unchanged cells are locked around detailed placement, so that only new and resized cells move. Legalization holds
# a scripted register at its site, so the cells within 3 um of one that grew stay free to make room: locked, they
# overlapped 24 upsized registers in r12.
set file [open $build_dir/slices.txt]
set grown {}
foreach line [split [read $file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 6 || ![string is integer [lindex $fields 0]]} {
    continue
  }
  set inst [$block findInst [lindex $fields 5]]
  if {$inst ne "NULL" && [dict exists $masters [$inst getName]] &&
      [[$inst getMaster] getWidth] != [[[ord::get_db] findMaster [dict get $masters [$inst getName]]] getWidth]} {
    set box [$inst getBBox]
    set room [ord::microns_to_dbu 3.0]
    lappend grown [list [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] [expr {[$box xMax] + $room}] \
      [expr {[$box yMax] + $room}]]
  }
}
close $file
proc near_grown {inst} {
  global grown
  set box [$inst getBBox]
  foreach area $grown {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      ![near_grown $inst]} {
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
puts "eco: round $eco_round, [llength $changed] cells added or resized"

# wires of every net on a new or resized cell, and of every clock net that the balance rewired
foreach net $rewired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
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
