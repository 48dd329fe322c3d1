source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
set stage_name $::env(REPORT_STAGE)
open_stage $build_dir/$stage_name.odb
set block [ord::get_db_block]
estimate_parasitics -placement

set prefix $build_dir/${stage_name}_
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 > ${prefix}paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}electrical.txt

# stage of every scripted register
set stage_of [dict create]
if {[file exists $build_dir/slices.txt]} {
  set file [open $build_dir/slices.txt]
  foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 6 && [string is integer [lindex $fields 0]]} {
      dict set stage_of [string map {\\ {}} [lindex $fields 5]] [lindex $fields 0]
    }
  }
  close $file
}

# Endpoints near or below zero slack by unit and stage. The unit is the instance path down to the module that holds the register.
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $report_slack_margin] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set inst [sta::get_full_name [$pin instance]]
  set unit [join [lrange [split [regsub -all {\[[0-9]+\]} $inst {}] .] 0 end-1] .]
  if {$unit eq ""} {
    set unit [get_full_name $pin]
  }
  set stage [expr {[dict exists $stage_of $inst] ? [dict get $stage_of $inst] : "-"}]
  set group [list $unit $stage [get_full_name [get_property $path endpoint_clock]]]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $slack]
  }
  lassign [dict get $groups $group] count worst
  dict set groups $group [list [incr count] [expr {min($worst, $slack)}]]
}

# cells by kind and threshold
set counts [dict create cells 0 flops 0 gates 0 buffers 0 taps 0 macros 0 lvt 0 rvt 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  switch -glob $name {
    SDF* - DFF* {dict incr counts flops}
    ICG* {dict incr counts gates}
    BUF* - HB* {dict incr counts buffers}
  }
  switch -glob $name {
    *_ASAP7_75t_SL {dict incr counts slvt}
    *_ASAP7_75t_R {dict incr counts rvt}
    *_ASAP7_75t_L {dict incr counts lvt}
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set file [open ${prefix}summary.txt w]
puts $file "stage $stage_name at $corner_tag, placement parasitics, ideal clocks"
puts $file [format "setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach clock {core_clk axi_clk} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]] {
    set worst [get_property $path slack]
  }
  puts $file [format "%-8s worst setup slack %.1f ps" $clock $worst]
}
puts $file [format "cells %d (flops %d, clock gates %d, buffers %d), taps %d, macros %d" [dict get $counts cells] \
  [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros]]
puts $file [format "threshold LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" [dict get $counts lvt] [dict get $counts rvt] \
  [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $file [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $file "\nendpoints under $report_slack_margin ps of setup slack by unit and stage (count, worst slack ps)"
set rows {}
dict for {group value} $groups {
  lappend rows [concat $group $value]
}
foreach row [lsort -real -index 4 $rows] {
  lassign $row unit stage clock count worst
  puts $file [format "%-50s stage %-2s %-8s %5d %8.1f" $unit $stage $clock $count $worst]
}
close $file
