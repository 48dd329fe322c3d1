source flow/settings.tcl
source flow/load.tcl
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$sdc_dir/$mode.sdc"}]
set database $::env(DATABASE)
read_libraries
read_db $database
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {not found|matches nothing|no objects|STA-0[0-9]+} $line]} {
    lappend failures "$mode sdc: $line"
  }
}

# Unconstrained endpoints are judged in functional mode. With scan_en at 1, OpenSTA passes no edge through the clock
# gates, so shift mode leaves the gated registers untimed here, and signoff times them.
# The clock pins of spare flops (flow/spares.tcl) are tied low by a spare tie cell, which the timer counts as unclocked;
# every other unclocked register pin fails.
proc tied_spare_clock {name} {
  global block
  if {![regexp {^(spare_[^/]+)/CLK$} $name -> inst_name]} {
    return 0
  }
  set net [[[$block findInst $inst_name] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      return [expr {[string match spare_* [$driver getName]] && [string match TIELO* [[$driver getMaster] getName]]}]
    }
  }
  return 0
}
if {$mode eq "func"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops
  set messages [sta::redirect_string_end]
  if {[regexp {unconstrained endpoints|multiple clocks|combinational loop} $messages]} {
    lappend failures "$mode check_setup:\n$messages"
  }
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set messages [sta::redirect_string_end]
  set spare_clocks 0
  set unclocked {}
  foreach line [split $messages \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line]} {
      continue
    }
    if {[tied_spare_clock $line]} {
      incr spare_clocks
    } else {
      lappend unclocked $line
    }
  }
  if {[llength $unclocked] || ([regexp {unclocked} $messages] && !$spare_clocks)} {
    lappend failures "$mode check_setup:\n$messages"
  }
  puts "$mode: $spare_clocks spare flop clock pins tied low, [llength $unclocked] other unclocked register pins"
}

# macros: fixed, inside the core, clear of each other, pins on their tracks
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  lappend failures "macros: [llength $macros] in the design, 6 expected"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set y [ord::dbu_to_microns [[$iterm getBBox] yCenter]]
    set offset [expr {fmod($y - 0.012 + 1e-6, 0.048)}]
    if {$offset > 2e-6} {
      lappend failures "macro $name: pin [[$iterm getMTerm] getName] off the M4 tracks at y $y"
      break
    }
  }
}
# supplies: every supply pin on its net, and each net in one piece down to every pin
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# A global placement puts cells off the rows, so its grid is checked without the cells' own pins.
set_layer_parasitics
set grid_options [expr {$::env(LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $build_dir/${net}_grid.rpt} result] || !$result} {
    lappend failures "supply: $net fails check_power_grid ($result), see $build_dir/${net}_grid.rpt"
  }
}

if {[llength $failures]} {
  puts "design check FAILED on $database in $mode mode:"
  foreach failure [lrange $failures 0 49] {
    puts "  $failure"
  }
  exit 1
}
puts "design check passed on $database in $mode mode"
