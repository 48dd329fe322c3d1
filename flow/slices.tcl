source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc is_register {inst} {
  return [string match {SDFH*} [[$inst getMaster] getName]]
}

# Sources of a net: the registers, macros and input ports that reach it through logic. Each is a list of kind,
# object and the y of the pin it leaves from.
proc net_sources {net} {
  global sources
  set id [$net getId]
  if {[dict exists $sources $id]} {
    return [dict get $sources $id]
  }
  dict set sources $id {}
  set found [dict create]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set found [list port [$bterm getName] [um [[$bterm getBBox] yCenter]]] 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $inst]} {
      dict set found [list register [$inst getName]] 1
    } elseif {[$master isBlock]} {
      dict set found [list macro [$inst getName] [um [[$iterm getBBox] yCenter]]] 1
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach source [net_sources [$input getNet]] {
            dict set found $source 1
          }
        }
      }
    }
  }
  dict set sources $id [dict keys $found]
  return [dict keys $found]
}
set sources [dict create]

# forward registers, by name
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [string match {u_forward.*} [$inst getName]]} {
    lappend registers $inst
  }
}
puts "forward registers: [llength $registers]"

# fan-in of every forward register, and of each macro's address
set fanin [dict create]
foreach inst $registers {
  dict set fanin [$inst getName] [net_sources [[$inst findITerm D] getNet]]
}
set macro_fanin [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set found {}
    foreach iterm [$inst getITerms] {
      if {[string match {addr_in*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[net_sources [$iterm getNet]]
      }
    }
    dict set macro_fanin [$inst getName] [lsort -unique $found]
  }
}

# Stage: registers fed by transmit or feedback pins are stage 0, and each register or SRAM read adds one.
set stage [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach name [concat [dict keys $fanin] [dict keys $macro_fanin]] {
    set inputs [expr {[dict exists $fanin $name] ? [dict get $fanin $name] : [dict get $macro_fanin $name]}]
    set best ""
    foreach source $inputs {
      lassign $source kind object
      if {$kind eq "port" && [regexp {^(tx|fb)_} $object]} {
        set candidate 0
      } elseif {$kind ne "port" && [dict exists $stage $object]} {
        set candidate [expr {[dict get $stage $object] + 1}]
      } else {
        continue
      }
      if {$best eq "" || $candidate < $best} {
        set best $candidate
      }
    }
    if {$best ne "" && (![dict exists $stage $name] || $best < [dict get $stage $name])} {
      dict set stage $name $best
      set changed 1
    }
  }
}

# Registers that no pin reaches, such as the bank selects, take the stage before the first register that they feed.
set fanout [dict create]
dict for {name inputs} $fanin {
  foreach source $inputs {
    if {[lindex $source 0] eq "register"} {
      dict lappend fanout [lindex $source 1] $name
    }
  }
}
foreach inst $registers {
  set name [$inst getName]
  if {[dict exists $stage $name] || ![dict exists $fanout $name]} {
    continue
  }
  set best ""
  foreach sink [dict get $fanout $name] {
    if {[dict exists $stage $sink] && ($best eq "" || [dict get $stage $sink] - 1 < $best)} {
      set best [expr {[dict get $stage $sink] - 1}]
    }
  }
  if {$best ne ""} {
    dict set stage $name $best
  }
}

# branch of every register, from the output ports that it reaches
set side [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(carrier|peaking)_} [$bterm getName] -> branch]} {
    continue
  }
  foreach source [net_sources [$bterm getNet]] {
    if {[lindex $source 0] eq "register"} {
      dict set side [lindex $source 1] $branch 1
    }
  }
}
set order {}
dict for {name inputs} $fanin {
  if {[dict exists $stage $name]} {
    lappend order [list $name [dict get $stage $name]]
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set name [lindex $entry 0]
    if {![dict exists $side $name]} {
      continue
    }
    foreach source [dict get $fanin $name] {
      if {[lindex $source 0] ne "register"} {
        continue
      }
      foreach branch [dict keys [dict get $side $name]] {
        if {![dict exists $side [lindex $source 1] $branch]} {
          dict set side [lindex $source 1] $branch 1
          set changed 1
        }
      }
    }
  }
}

# A register after the splitter that reaches no output pin, such as a branch's clip flag, goes with the branch of the
# registers that feed it.
foreach entry $order {
  lassign $entry name s
  if {$s <= 7 || [dict exists $side $name]} {
    continue
  }
  foreach source [dict get $fanin $name] {
    if {[lindex $source 0] eq "register" && [dict exists $side [lindex $source 1]]} {
      foreach branch [dict keys [dict get $side [lindex $source 1]]] {
        dict set side $name $branch 1
      }
    }
  }
}

# Regions from the macros: the first three stages west of the splitter, the splitter up to stage 7, each branch in
# its channel from the stage 7 registers that feed it alone, and the pin registers east.
proc macro_box {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*.$pattern.*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "slices: no macro matches $pattern"
}
set core [$block getCoreArea]
set bounds [dict create \
  west [list [um [$core xMin]] [um [[macro_box u_shaping] xMax]]] \
  splitter [list [um [[macro_box u_shaping] xMax]] [um [[macro_box u_capture] xMin]]] \
  carrier [list [um [[macro_box u_carrier_bank0] xMax]] [um [[macro_box u_carrier_bank1] xMin]]] \
  peaking [list [um [[macro_box u_peaking_bank0] xMax]] [um [[macro_box u_peaking_bank1] xMin]]] \
  east [list [um [[macro_box u_peaking_bank1] xMax]] [um [$core xMax]]]]
set region [dict create]
set left_out {}
foreach inst $registers {
  set name [$inst getName]
  if {![dict exists $stage $name]} {
    lappend left_out $name
    continue
  }
  set s [dict get $stage $name]
  set branches [expr {[dict exists $side $name] ? [dict keys [dict get $side $name]] : {}}]
  if {$s <= 2} {
    set home west
  } elseif {$s >= 12} {
    set home east
  } elseif {$s >= 7 && [llength $branches] == 1} {
    set home [lindex $branches 0]
  } else {
    set home splitter
  }
  dict lappend region $home $name
}
puts "registers with no stage: [llength $left_out]"

# Order key: the y of the pin that a register drives or comes from, else the mean key of the registers of the
# stage before it. The settings can name SRAMs in slice_fanout_keyed (patterns of instance names): a register that only
# they feed is keyed by the registers that it feeds, so that it stands by its logic and the SRAM read crosses the
# channel instead.
if {![info exists slice_fanout_keyed]} {
  set slice_fanout_keyed {}
}
proc fanout_keyed {name} {
  global slice_fanout_keyed
  foreach pattern $slice_fanout_keyed {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set key [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach source [net_sources [$bterm getNet]] {
      if {[lindex $source 0] eq "register"} {
        dict set key [lindex $source 1] [um [[$bterm getBBox] yCenter]]
      }
    }
  }
}
foreach entry [lsort -integer -index 1 $order] {
  lassign $entry name value
  if {[dict exists $key $name]} {
    continue
  }
  set total 0.0
  set count 0
  foreach source [dict get $fanin $name] {
    lassign $source kind object y
    if {$kind eq "register" && [dict exists $key $object] && [dict exists $stage $object] && [dict get $stage $object] == $value - 1} {
      set total [expr {$total + [dict get $key $object]}]
      incr count
    } elseif {$kind ne "register" && $y ne "" && !($kind eq "macro" && [fanout_keyed $object])} {
      set total [expr {$total + $y}]
      incr count
    }
  }
  if {$count} {
    dict set key $name [expr {$total / $count}]
  }
}
if {[llength $slice_fanout_keyed]} {
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set name [lindex $entry 0]
    if {[dict exists $key $name] || ![dict exists $fanout $name]} {
      continue
    }
    set keys {}
    foreach sink [dict get $fanout $name] {
      if {[dict exists $key $sink]} {
        lappend keys [dict get $key $sink]
      }
    }
    if {[llength $keys]} {
      dict set key $name [expr {[tcl::mathop::+ {*}$keys] / [llength $keys]}]
    }
  }
}

# free slots of each row: the rows as cut around the macros, less the taps and end caps
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [format %.3f [um [$box yMin]]] [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [format %.3f [um [$box yMin]]] [list [um [$box xMin]] [um [$box xMax]]]
  }
}
proc slot_orient {y x width} {
  global rows fixed
  set y [format %.3f $y]
  if {![dict exists $rows $y]} {
    return ""
  }
  set orient ""
  foreach row [dict get $rows $y] {
    lassign $row left right row_orient
    if {$x >= $left - 0.001 && $x + $width <= $right + 0.001} {
      set orient $row_orient
    }
  }
  if {$orient eq "" || ![dict exists $fixed $y]} {
    return $orient
  }
  foreach span [dict get $fixed $y] {
    lassign $span left right
    if {$x < $right - 0.001 && $x + $width > $left + 0.001} {
      return ""
    }
  }
  return $orient
}
proc free_slots {x width} {
  global rows
  set slots {}
  foreach y [lsort -real [dict keys $rows]] {
    set orient [slot_orient $y $x $width]
    if {$orient ne ""} {
      lappend slots [list $y $orient]
    }
  }
  return $slots
}

# Columns: one per stage, evenly spaced across the region, as many flops wide as its height needs. The pitch leaves
# room for the largest scan flop, so that sizing moves no scripted register.
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set flop_pitch [expr {ceil(1.674 / $site_width) * $site_width + 2 * $site_width}]
set report [open $build_dir/slices.txt w]
puts $report "# stage region x_um y_um orient register"
set placed 0
dict for {home names} $region {
  set by_stage [dict create]
  foreach name $names {
    dict lappend by_stage [dict get $stage $name] $name
  }
  set stages [lsort -integer [dict keys $by_stage]]
  lassign [dict get $bounds $home] left right
  set spacing [expr {($right - $left) / [llength $stages]}]
  foreach s $stages {
    set members {}
    foreach name [dict get $by_stage $s] {
      lappend members [list [expr {[dict exists $key $name] ? [dict get $key $name] : 0.0}] $name]
    }
    set members [lsort -real -index 0 [lsort -index 1 $members]]
    set centre [expr {$left + ([lsearch $stages $s] + 0.5) * $spacing}]

    # lanes outward from the centre until they hold the stage with a fifth of their rows to spare
    set lanes {}
    set capacity 0
    for {set step 0} {$capacity < 1.25 * [llength $members] && $step < 40} {incr step} {
      set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
      set x [expr {$centre - $flop_pitch / 2 + $offset * $flop_pitch}]
      set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
      set slots [free_slots $x 1.674]
      if {[llength $slots]} {
        lappend lanes [list $x $slots]
        incr capacity [llength $slots]
      }
    }
    set lanes [lsort -real -index 0 $lanes]
    set width [llength $lanes]

    # bits go round the lanes, so that neighbouring bits sit side by side
    set assigned [lrepeat $width {}]
    set lane 0
    foreach member $members {
      while {[llength [lindex $assigned $lane]] >= [llength [lindex $lanes $lane 1]]} {
        set lane [expr {($lane + 1) % $width}]
      }
      lset assigned $lane [concat [lindex $assigned $lane] [list $member]]
      set lane [expr {($lane + 1) % $width}]
    }
    for {set lane 0} {$lane < $width} {incr lane} {
      lassign [lindex $lanes $lane] x slots
      set lane_members [lindex $assigned $lane]
      # nearest free slot to each key, keeping the order
      set index {}
      foreach member $lane_members {
        set want 0
        set best 1e9
        for {set j 0} {$j < [llength $slots]} {incr j} {
          set distance [expr {abs([lindex $slots $j 0] - [lindex $member 0])}]
          if {$distance < $best} {
            set best $distance
            set want $j
          }
        }
        lappend index $want
      }
      set count [llength $index]
      for {set i 1} {$i < $count} {incr i} {
        if {[lindex $index $i] <= [lindex $index $i-1]} {
          lset index $i [expr {[lindex $index $i-1] + 1}]
        }
      }
      if {[lindex $index end] >= [llength $slots]} {
        lset index end [expr {[llength $slots] - 1}]
      }
      for {set i [expr {$count - 2}]} {$i >= 0} {incr i -1} {
        if {[lindex $index $i] >= [lindex $index $i+1]} {
          lset index $i [expr {[lindex $index $i+1] - 1}]
        }
      }
      foreach member $lane_members j $index {
        lassign [lindex $slots $j] y orient
        set inst [$block findInst [lindex $member 1]]
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        dict lappend fixed [format %.3f $y] [list $x [expr {$x + $flop_pitch}]]
        puts $report [format "%d %s %.3f %.3f %s %s" $s $home $x $y $orient [lindex $member 1]]
        incr placed
      }
    }
  }
}
close $report
puts "scripted registers: $placed"

write_db $build_dir/slices.odb
