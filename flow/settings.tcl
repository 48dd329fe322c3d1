set design ludlow_dpd
set threads 8
set build_dir $::env(BUILD_DIR)

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram_256x64}

# Liberty by threshold and corner. ABC rejects a first library with fewer than three cell classes and then maps without
# inverters, so the SIMPLE library must come first.
set vt_tags {L SL}
set corner_tag SS
proc corner_libs {vt corner} {
  global lib_dir
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  return [list \
    $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib]
}

# synthesis
set clock_period_ps 813.8
set synth_vt L
set keep_hierarchy_gates 1000
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
# the platform's congestion list, the scan and gate cells, and DFFHQx4, which has no scan twin
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
# Regions west to east, each with the instance paths of the logic that it holds; the longest matching pattern wins.
# Cells that match none are placed in the north strip over the macros.
set regions {
  west {u_forward.u_envelope.*}
  splitter {u_forward.* u_forward.u_splitter.* u_engine.*}
  carrier {u_forward.u_carrier.* u_engine.carrier_rmw.*}
  peaking {u_forward.u_peaking.* u_engine.peaking_rmw.*}
  east {}
}
set west_rows 14.0
set east_minimum 14.0
set target_utilization 0.54
set aspect_ratio 2.0
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# The core origin sits on both the row pitch and the M4 track pitch, so that macro pins on the south edge fall on tracks.
set die_margin 2.16
set macro_row_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set region_density 0.55
# Release 1.4's macro places, in um, which the region areas of a later netlist would move by a few nanometres, and
# with them an end strap of the grid that is a supply pin of the abstract.
set macro_places {
  u_shaping 18.320 u_capture 87.090 u_carrier_bank0 103.810 u_carrier_bank1 146.433 u_peaking_bank0 163.153
  u_peaking_bank1 205.800
}

# slices
# Coefficient registers by the multipliers that they feed, not by their SRAM's pins: in r34 a carrier coefficient bit
# crossed 78 um of the channel to its Booth selects, while the SRAM reads kept 327 ps of slack.
set slice_fanout_keyed {*.u_carrier_bank?.u_ram *.u_peaking_bank?.u_ram}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set strap_width 0.8
set strap_pitch 10.8
set rail_strap_width 0.08
set stack_cut_pitch 0.1
set stack_cut_columns 6
# end straps beside the macros (flow/pdn.tcl): added where the nearest strap of a net lies farther inside a row end
set end_strap_reach 4.0
set end_strap_inset 0.5
set end_strap_spacing 1.0

# placement and repair, with SLVT barred until a path needs it
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_SL}
set place_density 0.62
set cell_padding 1
# tie cells stand within this distance of each input that they hold (repair_tie_fanout and the spares)
set tie_separation 2.0

# spare cells (flow/spares.tcl; specification, section Spare cells): the mix in every cluster, the dense mix added where
# the logic around the cluster is denser than the core's mean; clusters on a square grid no coarser than the pitch,
# and more until every row lies within spare_reach of a cluster centre (the rule's 20 um less a margin); a cluster
# takes three rows, four with the dense mix
set spare_mix {INVx1 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 XOR2x2 1 XNOR2x2 1 BUFx2 1 SDFHx1 2}
set spare_dense_mix {INVx1 1 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1 SDFHx1 1}
set spare_vt L
set spare_pitch 18.0
set spare_reach 18.0
set spare_limit 20.0
set spare_rows {3 4}
set spare_tie_separation $tie_separation
# gap to the fixed cells (taps, slice registers) and other clusters
set spare_clearance 0.054
# control units whose registers and clock gates the spare report measures reach from (flow/checks/spares.tcl)
set spare_units {
  register_file {u_registers.*}
  axi_slave {u_axi.* u_axi_reset.*}
  engine_control {u_engine.schedule* u_engine.window* u_engine.step_setting* u_engine.count* u_engine.pass_*
    u_engine.add_field* u_engine.last_index* u_engine.align_setting* u_engine.*_load* u_engine.update_start*
    u_engine.drive_shift* u_engine.control_* u_engine.setting*}
  forward_control {u_forward.tx_valid* u_forward.fb_valid* u_forward.carrier_bank* u_forward.peaking_bank*
    u_forward.*result_valid*}
}
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# checks and reports
set utilization_tolerance 1.0
set region_density_limit 0.60
set slvt_limit_pct 25.0
set displacement_limit 2.0
set report_slack_margin 50.0

# Constraints of the modes and of the views, in the folder of the speed grade
set sdc_dir constraints
# settings of flow/backend.tcl that a speed grade overrides, as name and value
set grade_backend {}
# A speed grade other than the release's (GRADE set) takes its own settings from flow/grade_$GRADE.tcl.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/grade_$::env(GRADE).tcl
}
