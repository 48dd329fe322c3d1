source flow/settings.tcl
read_db $::env(DATABASE)
set name $build_dir/[file rootname [file tail $::env(DATABASE)]]

# routed block without the grid
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] $name.png

# clock nets, tree cells, registers and macros
save_image -resolution 0.1 -display_option {Nets/* false} -display_option {Nets/Clock true} \
  -display_option {Instances/* false} -display_option [list {Instances/StdCells/Clock tree/*} true] \
  -display_option {Instances/Macro true} ${name}_clock.png
