proc read_libraries {} {
  global vt_tags corner_tag macro_masters lib_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach vt $vt_tags {
    foreach lib [corner_libs $vt $corner_tag] {
      read_liberty $lib
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

proc read_lefs {} {
  global tech_lef platform_dir vt_tags macro_masters
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Every stage after the floorplan starts from the database of the one before, with the same views, parasitics and limits.
proc open_stage {database} {
  global platform_dir dont_use_cells signal_layers clock_layers sdc_dir
  read_libraries
  read_db $database
  read_sdc $sdc_dir/func.sdc
  set_layer_parasitics
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
