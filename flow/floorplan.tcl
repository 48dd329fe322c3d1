source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_lefs
read_libraries
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]

# ABC's fanout buffers go, so that repair buffers from placed wires.
remove_buffers

# Scan flops replace the plain ones here, so that every later stage times the netlist that is taped out. SI takes the
# flop's own QN until the chains are stitched by placement, which loads QN with about the pin that the chain will.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr scan_flops
}
puts "scan flops: $scan_flops"

# areas by region
proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
set region_area [dict create north 0.0]
foreach region [dict keys $regions] {
  dict set region_area $region 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  set home north
  set longest 0
  dict for {region patterns} $regions {
    foreach pattern $patterns {
      if {[string length $pattern] > $longest && [string match $pattern [$inst getName]]} {
        set home $region
        set longest [string length $pattern]
      }
    }
  }
  dict set region_area $home [expr {[dict get $region_area $home] + [area_um2 $master]}]
}

# core and die, both 2:1
set rows [expr {int(ceil(sqrt(($cell_area + $macro_area) / $target_utilization / $aspect_ratio) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$aspect_ratio * $core_height}]
set core_x [expr {$aspect_ratio * $die_margin}]
set core_y $die_margin
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Region widths give every region the same logic density. The west region also holds the shaping table, and the west
# and east regions keep their minimum widths.
set table_width 16.72
set table_height 42.0
set macro_row_width [expr {5 * $table_width}]
set minimum [dict create west [expr {$west_rows + $table_width}] splitter 14.0 carrier 14.0 peaking 14.0 east $east_minimum]
set pinned [dict create]
while {1} {
  set free_width [expr {$core_width - $macro_row_width}]
  set logic_area 0.0
  dict for {region area} $region_area {
    if {$region eq "north"} {
      continue
    }
    if {[dict exists $pinned $region]} {
      set free_width [expr {$free_width - [dict get $pinned $region]}]
      continue
    }
    set logic_area [expr {$logic_area + $area}]
  }
  set blocked [expr {[dict exists $pinned west] ? 0.0 : $table_width * $table_height}]
  set density [expr {$logic_area / ($free_width * $core_height - $blocked)}]
  set width [dict create]
  set changed 0
  foreach region [dict keys $minimum] {
    if {[dict exists $pinned $region]} {
      dict set width $region [dict get $pinned $region]
      continue
    }
    set region_width [expr {[dict get $region_area $region] / $density / $core_height}]
    if {$region eq "west"} {
      set region_width [expr {$region_width + $table_width * $table_height / $core_height}]
    }
    if {$region_width < [dict get $minimum $region]} {
      dict set pinned $region [dict get $minimum $region]
      set changed 1
    }
    dict set width $region $region_width
  }
  if {!$changed} {
    break
  }
}
if {$density > $region_density} {
  error [format "floorplan: the regions need %.1f%% logic density, over %.0f%%" [expr {100 * $density}] [expr {100 * $region_density}]]
}

# macros on the south core edge, pin edges facing their logic
set shaping_x [expr {$core_x + [dict get $width west] - $table_width}]
set capture_x [expr {$core_x + [dict get $width west] + [dict get $width splitter]}]
set carrier_x [expr {$capture_x + 2 * $table_width + [dict get $width carrier]}]
set peaking_x [expr {$carrier_x + 2 * $table_width + [dict get $width peaking]}]
set macros [list \
  u_shaping MY $shaping_x \
  u_capture R0 $capture_x \
  u_carrier_bank0 MY [expr {$capture_x + $table_width}] \
  u_carrier_bank1 R0 $carrier_x \
  u_peaking_bank0 MY [expr {$carrier_x + $table_width}] \
  u_peaking_bank1 R0 $peaking_x]
# release 1.4's places where set (flow/settings.tcl)
if {[info exists macro_places]} {
  set kept {}
  foreach {name orient x} $macros {
    lappend kept $name $orient [dict get $macro_places $name]
  }
  set macros $kept
}
foreach {name orient x} $macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*.$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
dict set width east [expr {$core_x + $core_width - $peaking_x - $table_width}]

# floorplan report
set file [open $build_dir/floorplan.txt w]
puts $file [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $file [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $file [format "scan flops %d" $scan_flops]
puts $file [format "%-10s %9s %9s %8s" region width_um logic_um2 density]
foreach region [dict keys $minimum] {
  set placeable [expr {[dict get $width $region] * $core_height - ($region eq "west" ? $table_width * $table_height : 0.0)}]
  puts $file [format "%-10s %9.2f %9.1f %7.1f%%" $region [dict get $width $region] [dict get $region_area $region] \
    [expr {100.0 * [dict get $region_area $region] / $placeable}]]
}
set strip [expr {$macro_row_width * ($core_height - 84.0 - $macro_row_halo)}]
puts $file [format "%-10s %9s %9.1f %7.1f%%" north - [dict get $region_area north] \
  [expr {100.0 * [dict get $region_area north] / $strip}]]
foreach {name orient x} $macros {
  puts $file [format "%-16s %s x %.3f" $name $orient $x]
}
close $file

source flow/pins.tcl

# taps
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_row_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_row_halo
source $platform_dir/openRoad/tapcell.tcl

source flow/pdn.tcl

write_db $build_dir/floorplan.odb
