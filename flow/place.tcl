source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
open_stage $build_dir/slices.odb

# The scripted registers are FIRM here, so the placer builds the logic around the columns.
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# spare clusters, LOCKED at legal sites, around which the repair stage legalizes the logic
source flow/spares.tcl

# cells that placement and repair added
global_connect

write_db $build_dir/place.odb
