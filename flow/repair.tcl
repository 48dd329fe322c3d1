source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
open_stage $build_dir/place.odb
set block [ord::get_db_block]

# A net under case analysis is never repaired, so scan_en is left free for repair_design to get its buffer tree, and
# held at 0 again for timing repair.
unset_case_analysis [get_ports scan_en]

# Scripted registers may be sized now; detailed placement keeps them at their sites unless a neighbour overlaps.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H
detailed_placement
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# cells that placement and repair added
global_connect

write_db $build_dir/repair.odb
