source flow/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set name $build_dir/[file rootname [file tail $::env(DATABASE)]]

# The spare clusters alone over the macros and the taps: every other standard cell is removed in this session only,
# and the database is never written.
set clusters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
    dict set clusters $cluster 1
  } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
puts "image: [dict size $clusters] spare clusters"
save_image -resolution 0.1 -display_option {Nets/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} ${name}_spares.png
