source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set_thread_count $threads
# Parasitics of round 1's routed database for round 2. Extraction rewrites the routed wires in memory, so this
# session writes no database.
open_corners $build_dir/eco_round1.odb 1
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "eco_extract: net [$net getName] is named like an instance"
  }
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_round1.spef
