source flow/settings.tcl
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

proc area {box} {
  return [expr {[ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# whole core: cells, taps and macros
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set used [expr {$used + [area [$inst getBBox]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / [area $core]}]
puts [format "utilization %.2f%%, target %.0f%% within %.1f points" $utilization [expr {100 * $target_utilization}] $utilization_tolerance]
# The target holds for the floorplan, before placement and repair add buffers.
set failed [expr {$::env(START) && abs($utilization - 100 * $target_utilization) > $utilization_tolerance}]

# Logic density of each strip between macro edges, over its rows, so the strips over the macros count their north
# rows alone.
set edges [list [$core xMin] [$core xMax]]
foreach box $macros {
  lappend edges [$box xMin] [$box xMax]
}
set edges [lsort -integer -unique $edges]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {$right - $left < [ord::microns_to_dbu 1.0]} {
    continue
  }
  set logic 0.0
  set rows 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![[$inst getMaster] isBlock] && $x >= $left && $x < $right} {
      set logic [expr {$logic + [area $box]}]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
    if {$overlap > 0} {
      set rows [expr {$rows + [ord::dbu_to_microns $overlap] * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}]
    }
  }
  set density [expr {100.0 * $logic / $rows}]
  puts [format "region x %7.2f to %7.2f um: logic %8.1f um2 on %8.1f um2 of rows, density %5.1f%%" \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] $logic $rows $density]
  if {$density > 100 * $region_density_limit} {
    set failed 1
  }
}

if {$failed} {
  puts "utilization check FAILED on $database"
  exit 1
}
puts "utilization check passed on $database"
