source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set_thread_count $threads
open_corners $build_dir/$::env(FINAL_FROM).odb 1
set block [ord::get_db_block]

# A net named like an instance reads back from SPEF as that instance's pins, so such nets are renamed.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# hand-off views, written ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# extracted parasitics at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/final.spef
}
read_sdc $sdc_dir/func.sdc

set prefix $build_dir/final_
set slow_corner [lindex [dict keys $corners] 0]
set fast_corner [lindex [dict keys $corners] end]
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${prefix}paths.txt
report_checks -path_delay min -scenes $slow_corner -group_path_count 5 -digits 1 > ${prefix}hold.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 1 >> ${prefix}hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}electrical.txt

# cells by kind, without fill and taps
set cells 0
set fill 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  set used [expr {$used + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

proc worst {side corner} {
  set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

set file [open ${prefix}summary.txt w]
puts $file "final, extracted parasitics, propagated clocks"
puts $file [format "setup at %s: wns %.1f ps, tns %.1f ps" $slow_corner [worst max $slow_corner] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach corner [list $slow_corner $fast_corner] {
  puts $file [format "hold at %s: wns %.1f ps" $corner [worst min $corner]]
}
puts $file [format "cells %d, fill %d, utilization %.1f%% (cells, taps and macros over the core)" $cells $fill \
  [expr {100.0 * $used / $core_area}]]
close $file
