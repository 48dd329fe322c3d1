# One side of the Liberty view check (scripts/views_check.sh). SIDE=flat times the final database with its
# parasitics at CORNER in OpenROAD; SIDE=model times the block as its Liberty view LIB inside WRAPPER in OpenSTA.
# Both sides apply the same clocks, an input transition, an output load and port delays of 0 against each port's
# clock, and write each port's setup and hold slack to OUTPUT. The view's arcs are nominal, so the flat side times
# without derates too, and the model side's propagated clocks take their insertion delay from the view's clock tree
# arcs.
set side $::env(SIDE)
set corner $::env(CORNER)
if {$side eq "flat"} {
  source flow/settings.tcl
  source flow/load.tcl
  source flow/backend.tcl
  set corners [dict create $corner $corner]
  open_corners $build_dir/final.odb 1
  read_spef $build_dir/final.spef
  read_sdc $sdc_dir/views.sdc
  unset_timing_derate
} else {
  read_liberty $::env(LIB)
  read_verilog $::env(WRAPPER)
  link_design views_top
  source flow/settings.tcl
  read_sdc $sdc_dir/views.sdc
}
set_load 4.0 [all_outputs]
set_input_transition 10.0 [all_inputs]

# ports of the AXI domain, and chain 7, on axi_clk; the rest on core_clk
proc port_clock {name} {
  if {[string match s_axi_* $name] || $name in {axi_rst_n scan_in[7] scan_out[7]}} {
    return axi_clk
  }
  return core_clk
}
set file [open $::env(OUTPUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {core_clk axi_clk scan_en}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock [port_clock $name] $port
  } else {
    set_output_delay 0 -clock [port_clock $name] $port
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {core_clk axi_clk scan_en}} {
    continue
  }
  puts $file [format "%s %s %s" $name [get_property $port slack_max] [get_property $port slack_min]]
}
close $file
