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
write_db $build_dir/route.odb
