# Spare cells for metal-only changes (Ludlow-DPD specification, section Spare cells), sourced by flow/place.tcl after
# global placement. Clusters stand on a square grid over the standard-cell rows; a cluster whose grid tile holds more
# logic than the core's mean gets the dense mix as well; and a cluster is added wherever a row lies farther than
# spare_reach from every cluster centre (channels and strips narrower than the pitch). Each cluster is a block of
# rows at legal sites clear of taps, scripted slice registers and macros, LOCKED so that no later stage moves it.
# Every input is tied low through a tie cell within the tie separation, every output is left open, and every spare,
# its ties and their nets are dont_touch. The flip-flops' clock pins are tied too: they stay off the clock tree.
# Names: spare_CLUSTER_CELL_K for cells, spare_CLUSTER_tie_K for ties and spare_CLUSTER_low_K for their nets, where
# CLUSTER is gXXYY for a grid cluster (column XX, row YY) or aNN for an added one.

proc spare_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc spare_dbu {um} {
  return [ord::microns_to_dbu $um]
}

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_core [$spare_block getCoreArea]
set spare_core_x0 [spare_um [$spare_core xMin]]
set spare_core_y0 [spare_um [$spare_core yMin]]
set spare_core_x1 [spare_um [$spare_core xMax]]
set spare_core_y1 [spare_um [$spare_core yMax]]

# rows by index from the core's south edge: their extents, orientation, and the spans that fixed cells take
set spare_row_spans [dict create]
set spare_row_orient [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set index [expr {int(round(([spare_um [$box yMin]] - $spare_core_y0) / $row_height))}]
  dict lappend spare_row_spans $index [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
  dict set spare_row_orient $index [$row getOrient]
}
set spare_taken [dict create]
proc spare_take {index lo hi} {
  global spare_taken
  dict lappend spare_taken $index [list $lo $hi]
}
set spare_cell_area 0.0
set spare_logic {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst isFixed]} {
    set index [expr {int(round(([spare_um [$box yMin]] - $spare_core_y0) / $row_height))}]
    set rows [expr {max(1, int(round([spare_um [$box getDY]] / $row_height)))}]
    for {set r 0} {$r < $rows} {incr r} {
      spare_take [expr {$index + $r}] [spare_um [$box xMin]] [spare_um [$box xMax]]
    }
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  set spare_cell_area [expr {$spare_cell_area + $area}]
  lappend spare_logic [list [expr {[spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]}] \
    [expr {[spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]}] $area]
}
set spare_row_area 0.0
dict for {index spans} $spare_row_spans {
  foreach span $spans {
    set spare_row_area [expr {$spare_row_area + ([lindex $span 1] - [lindex $span 0]) * $row_height}]
  }
}
set spare_mean_density [expr {$spare_cell_area / $spare_row_area}]

# Is [lo, hi] inside one row span of row index and clear of every fixed or spare cell by the clearance?
proc spare_free {index lo hi} {
  global spare_row_spans spare_taken spare_clearance
  if {![dict exists $spare_row_spans $index]} {
    return 0
  }
  set inside 0
  foreach span [dict get $spare_row_spans $index] {
    if {$lo >= [lindex $span 0] - 1e-6 && $hi <= [lindex $span 1] + 1e-6} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $spare_taken $index]} {
    foreach span [dict get $spare_taken $index] {
      if {$lo < [lindex $span 1] + $spare_clearance && $hi > [lindex $span 0] - $spare_clearance} {
        return 0
      }
    }
  }
  return 1
}

# The cells of one cluster: the mix, and the dense mix where the logic is dense. Each row of the block takes cells by width, widest first, and
# within a row the cells stand in groups around a tie cell, each group no wider on either side than the tie
# separation allows, so that every input pin lies within the separation of its tie.
proc spare_widths {} {
  global spare_db spare_mix spare_dense_mix spare_vt
  set widths [dict create]
  foreach {cell count} [concat $spare_mix $spare_dense_mix] {
    dict set widths $cell [spare_um [[$spare_db findMaster ${cell}_ASAP7_75t_$spare_vt] getWidth]]
  }
  dict set widths TIELOx1 [spare_um [[$spare_db findMaster TIELOx1_ASAP7_75t_$spare_vt] getWidth]]
  return $widths
}
set spare_width [spare_widths]

proc spare_layout {dense} {
  global spare_mix spare_dense_mix spare_width spare_rows spare_tie_separation
  set cells {}
  foreach {cell count} [concat $spare_mix [expr {$dense ? $spare_dense_mix : {}}]] {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells $cell
    }
  }
  set rows [lindex $spare_rows $dense]
  set filled [lrepeat $rows 0.0]
  set members [lrepeat $rows {}]
  foreach cell [lsort -command [list apply {{widths a b} {
      expr {[dict get $widths $a] < [dict get $widths $b] ? 1 : ([dict get $widths $a] > [dict get $widths $b] ? -1 : 0)}
    }} $spare_width] $cells] {
    set row 0
    for {set r 1} {$r < $rows} {incr r} {
      if {[lindex $filled $r] < [lindex $filled $row]} {
        set row $r
      }
    }
    lset filled $row [expr {[lindex $filled $row] + [dict get $spare_width $cell]}]
    lset members $row [concat [lindex $members $row] [list $cell]]
  }
  set tie [dict get $spare_width TIELOx1]
  set reach [expr {$spare_tie_separation - $tie / 2 - 0.05}]
  set layout {}
  foreach row_cells $members {
    set sequence {}
    set pending $row_cells
    while {[llength $pending]} {
      set left {}
      set used 0.0
      while {[llength $pending] && $used + [dict get $spare_width [lindex $pending 0]] <= $reach} {
        set used [expr {$used + [dict get $spare_width [lindex $pending 0]]}]
        set left [linsert $left 0 [lindex $pending 0]]
        set pending [lrange $pending 1 end]
      }
      set right {}
      set used 0.0
      while {[llength $pending] && $used + [dict get $spare_width [lindex $pending 0]] <= $reach} {
        set used [expr {$used + [dict get $spare_width [lindex $pending 0]]}]
        lappend right [lindex $pending 0]
        set pending [lrange $pending 1 end]
      }
      if {![llength $left] && ![llength $right]} {
        error "spares: [lindex $pending 0] is wider than the tie separation allows"
      }
      lappend sequence [list $left $right]
    }
    lappend layout $sequence
  }
  return $layout
}

proc spare_row_width {sequence} {
  global spare_width
  set width 0.0
  foreach group $sequence {
    lassign $group left right
    foreach cell [concat $left $right TIELOx1] {
      set width [expr {$width + [dict get $spare_width $cell]}]
    }
  }
  return $width
}

# The nearest place for a block of rows whose centre is near (x, y): rows from index, each row's cells centred on one
# x, on the site grid, searched outward in Manhattan distance up to the radius. Returns {index x} or {}.
proc spare_find {x y widths radius} {
  global spare_core_x0 spare_core_y0 row_height site_width
  set rows [llength $widths]
  set centre_index [expr {($y - $spare_core_y0) / $row_height - $rows / 2.0}]
  set candidates {}
  set row_steps [expr {int(ceil($radius / $row_height))}]
  set x_step [expr {4 * $site_width}]
  set x_steps [expr {int(ceil($radius / $x_step))}]
  for {set dr -$row_steps} {$dr <= $row_steps} {incr dr} {
    set index [expr {int(round($centre_index)) + $dr}]
    set dy [expr {abs(($index + $rows / 2.0) * $row_height + $spare_core_y0 - $y)}]
    for {set dx -$x_steps} {$dx <= $x_steps} {incr dx} {
      set cx [expr {$x + $dx * $x_step}]
      set distance [expr {$dy + abs($dx * $x_step)}]
      if {$distance <= $radius} {
        lappend candidates [list $distance $index $cx]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance index cx
    set fits 1
    set lefts {}
    for {set r 0} {$r < $rows} {incr r} {
      set width [lindex $widths $r]
      set lo [expr {$spare_core_x0 + round(($cx - $width / 2 - $spare_core_x0) / $site_width) * $site_width}]
      if {![spare_free [expr {$index + $r}] $lo [expr {$lo + $width}]]} {
        set fits 0
        break
      }
      lappend lefts $lo
    }
    if {$fits} {
      return [list $index $lefts]
    }
  }
  return {}
}

# density of the logic in a tile of the grid's size around (x, y), against the row area there
proc spare_density {x y} {
  global spare_logic spare_row_spans spare_pitch_x spare_pitch_y spare_core_y0 row_height
  set x0 [expr {$x - $spare_pitch_x / 2}]
  set x1 [expr {$x + $spare_pitch_x / 2}]
  set y0 [expr {$y - $spare_pitch_y / 2}]
  set y1 [expr {$y + $spare_pitch_y / 2}]
  set area 0.0
  foreach cell $spare_logic {
    lassign $cell cx cy a
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set area [expr {$area + $a}]
    }
  }
  set rows 0.0
  dict for {index spans} $spare_row_spans {
    set ry [expr {$spare_core_y0 + ($index + 0.5) * $row_height}]
    if {$ry < $y0 || $ry >= $y1} {
      continue
    }
    foreach span $spans {
      set overlap [expr {min($x1, [lindex $span 1]) - max($x0, [lindex $span 0])}]
      if {$overlap > 0} {
        set rows [expr {$rows + $overlap * $row_height}]
      }
    }
  }
  if {$rows <= 0} {
    return 0.0
  }
  return [expr {$area / $rows}]
}

set spare_clusters {}
set spare_insts {}
set spare_nets {}
set spare_count 0
set spare_ties 0
proc spare_place {name x y radius} {
  global spare_clusters spare_mean_density spare_block spare_db spare_vt spare_width spare_core_y0 row_height \
    spare_row_orient spare_count spare_ties
  set density [spare_density $x $y]
  set dense [expr {$density > $spare_mean_density}]
  set layout [spare_layout $dense]
  set widths [lmap sequence $layout {spare_row_width $sequence}]
  set found [spare_find $x $y $widths $radius]
  if {![llength $found]} {
    return 0
  }
  lassign $found index lefts
  set counts [dict create]
  set ties 0
  set xs {}
  set ys {}
  foreach sequence $layout lo $lefts {
    set ry [expr {$spare_core_y0 + $index * $row_height}]
    set orient [dict get $spare_row_orient $index]
    set cursor $lo
    foreach group $sequence {
      lassign $group left right
      set tie_name "spare_${name}_tie_$ties"
      set net [odb::dbNet_create $spare_block "spare_${name}_low_$ties"]
      set placed {}
      foreach cell [concat $left TIELOx1 $right] {
        if {$cell eq "TIELOx1"} {
          set inst [odb::dbInst_create $spare_block [$spare_db findMaster TIELOx1_ASAP7_75t_$spare_vt] $tie_name]
          [$inst findITerm L] connect $net
        } else {
          set k [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
          dict set counts $cell [expr {$k + 1}]
          set inst [odb::dbInst_create $spare_block [$spare_db findMaster ${cell}_ASAP7_75t_$spare_vt] \
            "spare_${name}_[string tolower $cell]_$k"]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $net
            }
          }
          incr ::spare_count
        }
        $inst setOrient $orient
        $inst setLocation [spare_dbu $cursor] [spare_dbu $ry]
        $inst setPlacementStatus LOCKED
        lappend ::spare_insts $inst
        set w [dict get $spare_width $cell]
        lappend xs [expr {$cursor + $w / 2}]
        lappend ys [expr {$ry + $row_height / 2}]
        spare_take $index $cursor [expr {$cursor + $w}]
        set cursor [expr {$cursor + $w}]
      }
      lappend ::spare_nets $net
      incr ties
      incr ::spare_ties
    }
    incr index
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend spare_clusters [list $name $cx $cy $dense $density]
  return 1
}

# the grid: columns and rows of equal pitch, no wider than spare_pitch, centred in the core
set spare_columns [expr {int(ceil(($spare_core_x1 - $spare_core_x0) / $spare_pitch))}]
set spare_grid_rows [expr {int(ceil(($spare_core_y1 - $spare_core_y0) / $spare_pitch))}]
set spare_pitch_x [expr {($spare_core_x1 - $spare_core_x0) / $spare_columns}]
set spare_pitch_y [expr {($spare_core_y1 - $spare_core_y0) / $spare_grid_rows}]
set spare_dropped 0
for {set j 0} {$j < $spare_grid_rows} {incr j} {
  for {set i 0} {$i < $spare_columns} {incr i} {
    set x [expr {$spare_core_x0 + ($i + 0.5) * $spare_pitch_x}]
    set y [expr {$spare_core_y0 + ($j + 0.5) * $spare_pitch_y}]
    if {![spare_place [format "g%02d%02d" $i $j] $x $y [expr {min($spare_pitch_x, $spare_pitch_y) / 2}]]} {
      incr spare_dropped
    }
  }
}

# Rows that the grid leaves farther than spare_reach from every cluster get a cluster at the farthest such point,
# one at a time, sampled at every second row and every 1.08 um.
set spare_samples {}
dict for {index spans} $spare_row_spans {
  if {$index % 2} {
    continue
  }
  set sy [expr {$spare_core_y0 + ($index + 0.5) * $row_height}]
  foreach span $spans {
    for {set sx [expr {[lindex $span 0] + 0.27}]} {$sx < [lindex $span 1]} {set sx [expr {$sx + 1.08}]} {
      lappend spare_samples [list $sx $sy]
    }
  }
}
proc spare_worst {} {
  global spare_samples spare_clusters
  set worst 0.0
  set where {}
  foreach sample $spare_samples {
    lassign $sample sx sy
    set nearest 1e9
    foreach cluster $spare_clusters {
      set d [expr {abs($sx - [lindex $cluster 1]) + abs($sy - [lindex $cluster 2])}]
      if {$d < $nearest} {
        set nearest $d
        if {$d <= $::spare_reach} {
          break
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $sample
    }
  }
  return [list $worst {*}$where]
}
set spare_added 0
while {1} {
  lassign [spare_worst] worst wx wy
  if {$worst <= $spare_reach} {
    break
  }
  if {$spare_added >= 100} {
    error "spares: 100 clusters added and a row still lies [format %.1f $worst] um from every cluster"
  }
  if {![spare_place [format "a%02d" $spare_added] $wx $wy $spare_reach]} {
    error [format "spares: no room for a cluster within %.1f um of (%.2f, %.2f)" $spare_reach $wx $wy]
  }
  incr spare_added
}

# supply pins first: global_connect passes over dont_touch cells
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

set spare_dense 0
foreach cluster $spare_clusters {
  incr spare_dense [lindex $cluster 3]
}
puts [format "spares: %d clusters (%d on the grid of %.2f x %.2f um, %d grid points without room, %d added), %d dense,\
  %d cells and %d ties; logic mean density %.1f%%, farthest sampled row %.2f um from a cluster" \
  [llength $spare_clusters] [expr {[llength $spare_clusters] - $spare_added}] $spare_pitch_x $spare_pitch_y \
  $spare_dropped $spare_added $spare_dense $spare_count $spare_ties [expr {100 * $spare_mean_density}] $worst]
set spare_file [open $build_dir/spare_clusters.txt w]
puts $spare_file "# cluster x_um y_um dense tile_density (written by flow/spares.tcl)"
foreach cluster $spare_clusters {
  lassign $cluster name cx cy dense density
  puts $spare_file [format "%s %.3f %.3f %d %.3f" $name $cx $cy $dense $density]
}
close $spare_file
