source flow/settings.tcl
read_db $::env(DATABASE)

# placed cells over the macros, without the grid
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/[file rootname [file tail $::env(DATABASE)]].png
