source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set_thread_count $threads
open_corners $build_dir/global_route.odb 1

# Signal wires stay on M2 to M7 (the routing layers set on opening). M1 carries only the cells' pins and rails, and M8
# and M9 the grid.
detailed_route -droute_end_iter $detail_route_iterations -output_drc $build_dir/route_drc.rpt -verbose 1
write_db $build_dir/detailed_route.odb

check_antennas -report_file $build_dir/route_antenna.rpt
filler_placement $fill_cells
global_connect

# A net named like an instance reads back from SPEF as that instance's pins, so such nets are renamed first.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "route: $renamed nets renamed"
write_db $build_dir/route.odb

# Parasitics for the ECO. Extraction rewrites the routed wires in memory, and an incremental detailed route on such
# wires starts from hundreds of thousands of violations, so it runs only after the database is written.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
