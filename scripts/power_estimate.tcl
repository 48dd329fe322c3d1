# Power estimate of a stage's database on the workload of an earlier sign-off run, at the typical corner, to judge a
# change before routing. It takes the pin activities, the macros' power views and the constraints that sign-off's
# power check wrote (POWER_DIR: build/signoff/ludlow_dpd/power of that run; ACTIVITY: its activity/activity.tcl),
# the wires of placement estimates (or SPEF), and writes one row per instance in the form of sign-off's
# power/instances.tsv to OUT, for scripts/power_groups.py. Cells that the earlier run did not have take the activity
# that the timer propagates, and the clock nets the clock's. It is an estimate: sign-off's power check alone counts.
#
#   env DB=build/ludlow_dpd/cts.odb POWER_DIR=... ACTIVITY=... OUT=build/cts_power.tsv openroad -exit scripts/power_estimate.tcl
source flow/settings.tcl
foreach name {DB POWER_DIR ACTIVITY OUT} {
  if {![info exists ::env($name)]} {
    puts "power estimate FAILED: $name is not set"
    exit 1
  }
}
set power_dir $::env(POWER_DIR)
set macro_libs [glob -nocomplain $power_dir/macro*.lib]
foreach file [list $::env(DB) $::env(ACTIVITY) $power_dir/mode.sdc $power_dir/ports.sdc] {
  if {![file exists $file]} {
    puts "power estimate FAILED: no $file"
    exit 1
  }
}
if {[llength $macro_libs] != [llength $macro_masters]} {
  puts "power estimate FAILED: [llength $macro_libs] macro views in $power_dir for [llength $macro_masters] macros"
  exit 1
}
foreach vt {L R SL} {
  foreach lib [corner_libs $vt TT] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(DB)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/mode.sdc
source $power_dir/ports.sdc
namespace eval ::so {}
source $::env(ACTIVITY)
set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
