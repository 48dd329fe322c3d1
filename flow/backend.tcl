# corners after placement
set corners {WC SS BC FF}
set extraction_rules $platform_dir/rcx_patterns.rules

# clock tree
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_spine_cell BUFx16f_ASAP7_75t_L
set clock_tap_cell BUFx16f_ASAP7_75t_L
set clock_tree_cells {BUFx12f_ASAP7_75t_L}
set clock_tree_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_tree_slew_ps 45.0
# Delay buffers in series: the smallest buffer that the repairs may use, which needs half the internal energy and input
# capacitance of BUFx4f for about the same delay into its own kind (Liberty of the typical corner). The last buffer
# ahead of a group of register clock pins is BUFx4f, for the edge at the far pins.
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_delay_drive_cell BUFx4f_ASAP7_75t_L
set clock_delay_step_ps 21.0
set clock_delay_step_fast_ps 12.0
set clock_wire_layer M5
set clock_cluster_size 30
set clock_cluster_diameter 30
set clock_leaf_link_um 20.0
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_gate_cluster_size 16
set clock_match_ps 30.0
set sram_lead_ps 40.0
set port_register_window_ps 40.7
set clock_pin_slew_ps 55.0
set hold_margin_ps 5.0
# detailed routes cost 8.6 ps of setup against the global routes in r10
set route_setup_margin_ps 10.0
# The ECO repairs on the route stage's extraction with margins that leave the specification's design margins at
# sign-off (setup 10 ps, hold 6 ps) plus the 2 ps by which sign-off read below the ECO's own timing in r08.
set eco_setup_margin_ps 12.0
set eco_hold_margin_ps 8.0
set port_buffer_cell BUFx4f_ASAP7_75t_L

# routing
set route_adjustment 0.25
set route_iterations 64
set detail_route_iterations 64
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# After the tree, repair may use SLVT where a path needs it, within the specification's share.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Liberty of both corners, the macros' typical views in each, and the SDC read once parasitics are known, so that
# the reference pins of the port budgets are chosen from real latencies.
proc read_corner_libraries {} {
  global corners vt_tags macro_masters lib_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach vt $vt_tags {
      foreach lib [corner_libs $vt $tag] {
        read_liberty -corner $corner $lib
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

proc open_corners {database tree_built} {
  global repair_dont_use signal_layers clock_layers clock_wire_layer
  read_corner_libraries
  read_db $database
  set_layer_parasitics
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $repair_dont_use
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set ::clock_tree_built $tree_built
}

# Detailed placement with the scripted registers held at their sites, so that only the logic around them moves. Of
# two scripted registers that repair has sized into each other, the second stays free, and so does one that repair has
# sized over a locked spare or tap, since neither may move.
proc legalize {} {
  global build_dir
  set block [ord::get_db_block]
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set file [open $build_dir/slices.txt]
  set rows [dict create]
  foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 6 && [string is integer [lindex $fields 0]]} {
      set inst [$block findInst [lindex $fields 5]]
      if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
      }
    }
  }
  close $file
  set held {}
  dict for {y entries} $rows {
    set edge -1
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry left right inst
      set clear 1
      if {[dict exists $fixed $y]} {
        foreach span [dict get $fixed $y] {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set clear 0
            break
          }
        }
      }
      if {$clear && $left >= $edge} {
        $inst setPlacementStatus FIRM
        lappend held $inst
        set edge $right
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# a speed grade's own values (flow/settings.tcl)
dict for {name value} $grade_backend {
  set $name $value
}
