# Two wires of new nets on M4 over the cells north of the macros, 12 nm apart where the layer needs 24 nm.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + 3 * [$die yMax]) / 4}]

# on the M4 track nearest that point, 0.5 um long
set tracks [[$block findTrackGrid $layer] getGridY]
set track [lindex $tracks 0]
foreach candidate $tracks {
  if {abs($candidate - $y) < abs($track - $y)} {
    set track $candidate
  }
}
set gap [expr {[$layer getSpacing] / 2}]
set length [ord::microns_to_dbu 0.5]
foreach name {near_wire_a near_wire_b} offset [list 0 [expr {[$layer getWidth] + $gap}]] {
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {$track + $offset}]
  $encoder addPoint [expr {$x + $length}] [expr {$track + $offset}]
  $encoder end
}
puts [format "near wires: %s and %s on M4 at y %.3f and %.3f um, %.3f um apart" near_wire_a near_wire_b \
  [ord::dbu_to_microns $track] [ord::dbu_to_microns [expr {$track + [$layer getWidth] + $gap}]] \
  [ord::dbu_to_microns $gap]]
write_db $::env(OUTPUT)
