source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set_thread_count $threads
set stage_name $::env(REPORT_STAGE)

# Before the tree, the placed stages' own views and ideal clocks; after it, the back end's views, clock wire and
# propagated clocks at the slow corner, as its repairs see them.
if {$stage_name in {place repair scan}} {
  open_stage $build_dir/$stage_name.odb
  estimate_parasitics -placement
} else {
  set corners {WC SS}
  open_corners $build_dir/$stage_name.odb 1
  read_sdc $sdc_dir/func.sdc
  if {[file exists $build_dir/$stage_name.spef]} {
    read_spef $build_dir/$stage_name.spef
  } else {
    estimate_parasitics -placement
  }
}

# registers of each forward stage, from the slice sites, whose names there keep the escapes of the netlist
set stage_of [dict create]
set file [open $build_dir/slices.txt]
foreach line [split [read $file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 6 && [string is integer [lindex $fields 0]]} {
    dict set stage_of [string map {\\ {}} [lindex $fields 5]] [lindex $fields 0]
  }
}
close $file
set stages [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[dict exists $stage_of $name]} {
    dict lappend stages [dict get $stage_of $name] $cell
  }
}
if {[dict size $stages] == 0} {
  puts "paths FAILED: no slice register found"
  exit 1
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

# Each class is a set of path ends. A class that the design does not have fails the report, since its worst slack
# would read as a pass.
set classes {}
foreach stage [lsort -integer [dict keys $stages]] {
  lappend classes "forward stage $stage" [list -to [dict get $stages $stage]]
}
lappend classes \
  "SRAM read" [list -from [get_cells $macros]] \
  "SRAM write" [list -to [get_cells $macros]] \
  "engine read-modify-write" [list -to [get_cells {u_engine.carrier_rmw.* u_engine.peaking_rmw.*}]] \
  "engine control and delta" [list -to [get_cells {u_engine.schedule* u_engine.window* u_engine.carrier_delta.* u_engine.peaking_delta.* u_engine.count* u_engine.step* u_engine.pass*}]] \
  "register file" [list -to [get_cells u_registers.*]] \
  "AXI slave" [list -to [get_cells {u_axi.* u_axi_reset.*}]] \
  "crossing core_clk to axi_clk" [list -from [get_clocks core_clk] -to [get_clocks axi_clk]] \
  "crossing axi_clk to core_clk" [list -from [get_clocks axi_clk] -to [get_clocks core_clk]] \
  "ports tx and fb" [list -from [get_ports {tx_* fb_*}]] \
  "ports carrier and peaking" [list -to [get_ports {carrier_* peaking_*}]] \
  "ports AXI in" [list -from [get_ports s_axi_*]] \
  "ports AXI out" [list -to [get_ports s_axi_*]] \
  "ports resets" [list -from [get_ports {core_rst_n axi_rst_n}]] \
  "every path" {}

set out $build_dir/${stage_name}_classes.txt
set file [open $out w]
set parasitics [expr {[file exists $build_dir/$stage_name.spef] && $stage_name ni {place repair scan} ? "extracted" : "placement"}]
puts $file "worst setup paths by class at SS, stage $stage_name, $parasitics parasitics, [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? {propagated} : {ideal}}] clocks"
puts $file [format "%-32s %9s %9s  %s" class "slack ps" "ends < 0" "worst path"]
set status 0
foreach {class selection} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$selection]
  if {[llength $paths] == 0} {
    puts $file [format "%-32s %9s" $class "no path"]
    set status 1
    continue
  }
  # a later search frees the paths of this one
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    {*}$selection]]
  puts $file [format "%-32s %9.1f %9d  %s -> %s" $class $slack $failing $from $to]
}
close $file
puts [exec cat $out]
if {$status} {
  puts "paths FAILED: a class without paths in $out"
  exit 1
}
