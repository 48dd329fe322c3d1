# Hand-off views of the final database. A Liberty view is written in a session that holds its corner alone, since with
# several corners loaded the fast view gets the slow corner's clock-to-output delays. VIEW names the session:
#   SS, TT or FF  the Liberty view at that corner, from constraints/views.sdc
#   func          the LEF abstract, and the SDC of the functional mode with the tree's reference pins resolved
#   scan_shift    the SDC of the scan shift mode, likewise
source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set_thread_count $threads
set view $::env(VIEW)
set out $build_dir/views
file mkdir $out

if {$view in {func scan_shift}} {
  open_corners $build_dir/final.odb 1
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/final.spef
  }
  if {$view eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }
  read_sdc constraints/$view.sdc
  write_sdc -digits 3 -no_timestamp $out/${design}_$view.sdc
  exit
}

set corners [dict create $view $view]
open_corners $build_dir/final.odb 1
read_spef $build_dir/final.spef
read_sdc constraints/views.sdc
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
