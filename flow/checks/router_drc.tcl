source flow/settings.tcl
source flow/load.tcl
set database $::env(DATABASE)
set report $build_dir/final_router_drc.rpt
set moved_report $build_dir/final_router_drc_moved.rpt
set table_file $build_dir/final_router_drc.txt
set_thread_count $threads

proc fail {text} {
  puts "router drc FAILED: $text"
  exit 1
}

if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $database"
}
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# The checker splits the die into tiles of 7 x 7 gcells and reads each tile with 2 um around it (the router's MTSAFEDIST
# of 2000 database units). Metal that this extension box cuts can read as a false line end, corner, gap or sliver, so
# the check runs a second time with the tiles moved by half a tile, and a marker counts as a tile-edge marker only if
# that run does not find it and it lies within 50 nm of an extension-box edge of its own run.
set reach 2000
set tolerance [expr {round(0.05 * $unit)}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "no gcell grid in $database"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
if {[lindex $xs end] != [lindex $xs 0] + ([llength $xs] - 1) * $step
    || [lindex $ys end] != [lindex $ys 0] + ([llength $ys] - 1) * $step
    || [lindex $ys 1] - [lindex $ys 0] != $step} {
  fail "gcell grid of $database is not one square pattern"
}
set tile [expr {7 * $step}]
set shift [expr {$tile / 2}]

# report lines: the type, the sources, the box in microns and the layer
proc read_report {file category} {
  global unit
  set markers {}
  set type ""
  set sources ""
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set sources ""
      continue
    }
    if {[regexp {^\s+srcs:(.*)$} $line -> text]} {
      set sources [lsort [regexp -all -inline {\S+} $text]]
      continue
    }
    set number {\s*(-?[0-9.]+)\s*}
    if {$type ne "" && [regexp "^\\s+bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)\$" $line -> \
        x1 y1 x2 y2 layer]} {
      set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $unit)}}]
      lappend markers [dict create type $type sources $sources box $box layer $layer]
      set type ""
      continue
    }
    fail "unparsed line in $file: $line"
  }
  if {$category eq "NULL" || [llength $markers] != [$category getMarkerCount]} {
    fail "$file holds [llength $markers] markers, the database's category another count"
  }
  if {[$category getMarkerCount] >= [$category getMaxMarkers]} {
    fail "$file stops at the category's limit of [$category getMaxMarkers] markers"
  }
  return $markers
}

proc run_check {name file} {
  global block die_box
  set start [clock milliseconds]
  if {[catch {drt::check_drc -box $die_box -output_file $file -marker_name $name} message]} {
    fail "drt::check_drc ($name tiles) did not run: $message"
  }
  if {![file exists $file]} {
    fail "drt::check_drc ($name tiles) wrote no $file"
  }
  set markers [read_report $file [$block findMarkerCategory $name]]
  return [list $markers [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# checks with the stored tiles and with the tiles moved
lassign [run_check stored $report] stored_markers stored_seconds
set origin_x [expr {[lindex $xs 0] - $shift}]
set origin_y [expr {[lindex $ys 0] - $shift}]
$grid resetGrid
$grid addGridPatternX $origin_x [expr {[llength $xs] + 4}] $step
$grid addGridPatternY $origin_y [expr {[llength $ys] + 4}] $step
lassign [run_check moved $moved_report] moved_markers moved_seconds

# distance from a coordinate to the nearest extension-box edge of a run's tiles
proc edge_distance {value origin} {
  global tile reach
  set offset [expr {fmod($value - $origin, $tile)}]
  if {$offset < 0} {
    set offset [expr {$offset + $tile}]
  }
  set best $tile
  foreach edge [list [expr {$reach % $tile}] [expr {(-$reach) % $tile}]] {
    set distance [expr {abs($offset - $edge)}]
    set best [expr {min($best, $distance, $tile - $distance)}]
  }
  return $best
}

# instances by 2 um bin, fill aside
set bin [expr {2 * $unit}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend bins $i,$j $inst
    }
  }
}

# what a marker touches: tap cells, spares, macros (cells under its box), power and clock nets (its sources)
proc touches {marker} {
  global block bin bins
  lassign [dict get $marker box] x1 y1 x2 y2
  set found [dict create]
  foreach source [dict get $marker sources] {
    if {![regexp {^(net|inst|iterm|bterm):(.+)$} $source -> kind name]} {
      continue
    }
    if {[string match spare_* $name]} {
      dict set found spare 1
    }
    if {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        dict set found power 1
      }
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set found clock 1
      }
    }
  }
  foreach i [list [expr {$x1 / $bin}] [expr {$x2 / $bin}]] {
    foreach j [list [expr {$y1 / $bin}] [expr {$y2 / $bin}]] {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach inst [dict get $bins $i,$j] {
        set box [$inst getBBox]
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
          continue
        }
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
          dict set found tap 1
        }
        if {[$master isBlock]} {
          dict set found macro 1
        }
        if {[string match spare_* [$inst getName]]} {
          dict set found spare 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Types that a cut can fake, each with what the cut makes of whole metal; a spacing marker qualifies only between the
# metal of one net.
set allowed {
  "Corner Spacing" "a via's metal is read without the wire under it, so a neighbour at side spacing faces a corner"
  "Metal Spacing" "one net's metal is read in pieces, and the net faces itself"
  "Lef58EolKeepOut" "a wire is read cut, and its cut end is taken for a line end"
  "Lef58SpacingEndOfLine" "a wire is read cut, and its cut end is taken for a line end"
  "Min Width" "a patch or pin piece is read without the metal that it widens"
}

proc key {marker} {
  return [join [list [dict get $marker type] [dict get $marker layer] [dict get $marker box] [dict get $marker sources]] |]
}

# classes of each run's markers
set rows [dict create]
set failures {}
set worst 0
foreach {run markers run_x run_y other} [list \
    stored $stored_markers [lindex $xs 0] [lindex $ys 0] $moved_markers \
    moved $moved_markers $origin_x $origin_y $stored_markers] {
  set found_again [dict create]
  foreach marker $other {
    dict set found_again [key $marker] 1
  }
  foreach marker $markers {
    lassign [dict get $marker box] x1 y1 x2 y2
    set type [dict get $marker type]
    set distance [expr {min([edge_distance [expr {($x1 + $x2) / 2.0}] $run_x], \
      [edge_distance [expr {($y1 + $y2) / 2.0}] $run_y])}]
    if {[dict exists $found_again [key $marker]]} {
      set class confirmed
    } elseif {$distance <= $tolerance && [dict exists $allowed $type]
        && ($type ne "Metal Spacing" || [llength [dict get $marker sources]] == 1)} {
      set class "tile edge"
      set worst [expr {max($worst, $distance)}]
    } else {
      set class unexplained
    }
    set row [join [list $class $type [dict get $marker layer]] |]
    if {![dict exists $rows $row]} {
      dict set rows $row [dict create stored 0 moved 0 tap 0 spare 0 macro 0 power 0 clock 0]
    }
    dict update rows $row counts {
      dict incr counts $run
      foreach kind [touches $marker] {
        dict incr counts $kind
      }
    }
    if {$class ne "tile edge"} {
      lappend failures [format "%s marker, %s tiles: %s on %s at (%.3f %.3f) - (%.3f %.3f), %s" $class $run $type \
        [dict get $marker layer] {*}[lmap value [dict get $marker box] {expr {double($value) / $unit}}] \
        [join [dict get $marker sources] " "]]
    }
  }
}

# table
set lines {}
lappend lines "router drc on $database (flow/checks/router_drc.tcl)"
lappend lines [format "drt::check_drc over the die, gcell grid %d dbu, tiles of 7 gcells: stored origin (%d %d) and moved by half a tile" \
  $step [lindex $xs 0] [lindex $ys 0]]
lappend lines [format "%-8s %8s %8s  %s" run markers seconds report]
lappend lines [format "%-8s %8d %8.1f  %s" stored [llength $stored_markers] $stored_seconds $report]
lappend lines [format "%-8s %8d %8.1f  %s" moved [llength $moved_markers] $moved_seconds $moved_report]
lappend lines ""
lappend lines "markers by class, type and layer; the last five columns count markers (both runs) on a tap cell, a spare,"
lappend lines "a macro, a power net or a clock net"
lappend lines [format "%-12s %-22s %-5s %6s %6s %4s %5s %5s %5s %5s" class type layer stored moved tap spare macro power clock]
foreach row [lsort [dict keys $rows]] {
  set counts [dict get $rows $row]
  lappend lines [format "%-12s %-22s %-5s %6d %6d %4d %5d %5d %5d %5d" {*}[split $row |] {*}[lmap kind {stored moved tap spare macro power clock} \
    {dict get $counts $kind}]]
}
lappend lines ""
lappend lines [format "tile edge: found in one run only, within %.3f um of its run's extension-box edges (worst %.3f um);" \
  [expr {double($tolerance) / $unit}] [expr {$worst / $unit}]]
lappend lines "allowed types, each with what the cut makes of whole metal:"
foreach {type reason} $allowed {
  lappend lines [format "  %-22s %s" $type $reason]
}
lappend lines "confirmed: found with both tilings, a violation by the technology LEF's rules; never allowed"
lappend lines "unexplained: any other marker; never allowed"
lappend lines ""
foreach failure [lrange $failures 0 49] {
  lappend lines "router drc FAILED: $failure"
}
if {[llength $failures] > 50} {
  lappend lines "router drc FAILED: [expr {[llength $failures] - 50}] more"
}
if {![llength $failures]} {
  lappend lines [format "router drc passed: %d and %d markers, all tile-edge markers of allowed types" \
    [llength $stored_markers] [llength $moved_markers]]
}
set handle [open $table_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
