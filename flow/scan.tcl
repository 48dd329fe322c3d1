source flow/settings.tcl
set start [clock seconds]
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind buffers, inverters and clock gates
proc clock_root {net} {
  global roots
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set root none
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } elseif {[set iterm [driver $net]] ne ""} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  dict set roots $name $root
  return $root
}

# scan flops by clock
set roots [dict create]
set flops [dict create core_clk {} axi_clk {}]
set location [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  # Spare flops join no chain (flow/spares.tcl ties their pins); make spares checks them.
  if {[string match spare_* $name]} {
    continue
  }
  dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $name
  lassign [$inst getLocation] x y
  dict set location $name [list [um $x] [um $y]]
}

set failures {}
dict for {clock names} $flops {
  puts "$clock: [llength $names] scan flops"
  if {$clock ni {core_clk axi_clk}} {
    lappend failures "[llength $names] scan flops on $clock, which has no chain"
  }
}

# The axi_clk chain must hold exactly the slave, its reset tree and the second flop of the core reset tree.
foreach name [dict get $flops axi_clk] {
  if {![string match u_axi.* $name] && ![string match u_axi_reset.* $name] && ![string match {u_core_reset.rst_n*} $name]} {
    lappend failures "$name is on axi_clk outside u_axi, u_axi_reset and the core reset flop"
  }
}
foreach name [dict get $flops core_clk] {
  if {[string match u_axi.* $name] || [string match u_axi_reset.* $name]} {
    lappend failures "$name in u_axi or u_axi_reset is on core_clk"
  }
}

proc pin_center {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Inside its band a chain runs east and west along stripes, up over the even ones and back down over the odd ones, so
# that it starts and ends near its pins on the south edge. The stripe pitch balances the run along x against the zigzag
# in y within a stripe.
proc serpentine {names first_pin} {
  global location
  set xs {}
  set ys {}
  foreach name $names {
    lassign [dict get $location $name] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x_max - $x_min, 1.0)}]
  set height [expr {max($y_max - $y_min, 1.0)}]
  set pitch [expr {max(sqrt(3.0 * $width * $height / [llength $names]), 0.54)}]
  set count [expr {int($height / $pitch) + 1}]

  set stripes [dict create]
  foreach name $names x $xs y $ys {
    dict lappend stripes [expr {int(($y - $y_min) / $pitch)}] [list $x $name]
  }
  set visits {}
  for {set stripe 0} {$stripe < $count} {incr stripe 2} {
    lappend visits $stripe
  }
  for {set stripe [expr {$count % 2 ? $count - 2 : $count - 1}]} {$stripe > 0} {incr stripe -2} {
    lappend visits $stripe
  }

  set westward [expr {[lindex $first_pin 0] > ($x_min + $x_max) / 2}]
  set order {}
  foreach stripe $visits {
    if {![dict exists $stripes $stripe]} {
      continue
    }
    set row [lsort -real -index 0 [dict get $stripes $stripe]]
    if {$westward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set westward [expr {!$westward}]
  }
  return $order
}

# bands in x order, one per chain
set chain_clocks {core_clk {0 1 2 3 4 5 6} axi_clk {7}}
set chains [dict create]
dict for {clock indices} $chain_clocks {
  set names [lmap name [dict get $flops $clock] {list $name [lindex [dict get $location $name] 0]}]
  set names [lmap entry [lsort -real -index 1 $names] {lindex $entry 0}]
  set total [llength $names]
  set bands [llength $indices]
  set taken 0
  foreach chain $indices {
    set size [expr {$total / $bands + ([lsearch $indices $chain] < $total % $bands)}]
    dict set chains $chain [serpentine [lrange $names $taken [expr {$taken + $size - 1}]] [pin_center "scan_in\[$chain\]"]]
    dict set chain_clock $chain $clock
    incr taken $size
  }
}

# a flop or macro of another clock in the D cone
proc crosses {name clock} {
  global block
  set pending [list [[[$block findInst $name] findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set iterm [driver $net]
    if {$iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set source [clock_root [[$inst findITerm clk] getNet]]
    } elseif {[string match {u_core_reset.rst_n*} [$inst getName]]} {
      # The core reset comes from an axi_clk flop, so that the core enters reset only at AXI edges. It is the reset
      # of every core flop and not a data crossing, so it does not count here.
      continue
    } elseif {[string match SDFH* [$master getName]]} {
      set source [clock_root [[$inst findITerm CLK] getNet]]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
      continue
    }
    if {$source ne $clock} {
      return 1
    }
  }
  return 0
}

# Each chain ends on a flop with a synchronous reset, so that scan_out is known after a functional reset, and never on
# one fed from the other clock. Synthesis names the flops with a reset $_SDFF*. The one that adds the least wire on the
# way from the natural end to the scan_out pin becomes the last flop.
dict for {chain order} $chains {
  set clock [dict get $chain_clock $chain]
  set end [dict get $location [lindex $order end]]
  set pin [pin_center "scan_out\[$chain\]"]
  set candidates {}
  foreach name $order {
    if {[string match {*$_SDFF*} $name]} {
      set here [dict get $location $name]
      lappend candidates [list [expr {[distance $end $here] + [distance $here $pin]}] $name]
    }
  }
  set last ""
  foreach entry [lsort -real -index 0 $candidates] {
    if {![crosses [lindex $entry 1] $clock]} {
      set last [lindex $entry 1]
      break
    }
  }
  if {$last eq ""} {
    lappend failures "chain $chain has no flop with a reset and without a crossing to end on"
    continue
  }
  set position [lsearch -exact $order $last]
  dict set chains $chain [concat [lreplace $order $position $position] [list $last]]
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "scan: $failure"
  }
  exit 1
}

# stitching
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {chain order} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $order {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The tie cell on scan_out gives way to a buffer beside the last flop, which keeps the port's wire and load off the
  # flop's functional net.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [[$block findInst [lindex $order end]] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

global_connect
detailed_placement
check_placement

# chain report
set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-5s  %-8s  %5s  %10s  %7s  %s" chain clock flops inversions wire_um "first flop, last flop"]
dict for {chain order} $chains {
  set wire [distance [pin_center "scan_in\[$chain\]"] [dict get $location [lindex $order 0]]]
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    set wire [expr {$wire + [distance [dict get $location $a] [dict get $location $b]]}]
  }
  set wire [expr {$wire + [distance [dict get $location [lindex $order end]] [pin_center "scan_out\[$chain\]"]]}]
  set line [format "%-5d  %-8s  %5d  %10d  %7.0f  %s, %s" $chain [dict get $chain_clock $chain] [llength $order] \
    [llength $order] $wire [lindex $order 0] [lindex $order end]]
  puts $report $line
  puts $line
}
close $report

write_db $build_dir/scan.odb
puts "scan: [dict size $chains] chains stitched in [expr {[clock seconds] - $start}] s"
