# Report of the paths between the two clocks of one mode at one corner of the final database: for each direction,
# setup and hold, the endpoints timed and the worst slack, with the 20 ps skew between the clock pins in
# (specification, section Clock pins and skew). Sign-off judges these slacks; this report gives them per direction,
# mode and corner for the integration notes. It fails when a clock of the pair, the mode's SDC, the corner, the
# kit's clock-gate condition or any path of a direction and check is missing.
source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
if {![dict exists {WC SS TC TT BC FF} $corner]} {
  puts "crossings FAILED: no corner $corner"
  exit 1
}
if {![file exists $sdc_dir/$mode.sdc]} {
  puts "crossings FAILED: no SDC of mode $mode"
  exit 1
}
set pairs [dict get {func {{core_clk axi_clk} {axi_clk core_clk}} scan_shift {{test_clk test_axi_clk} {test_axi_clk test_clk}}} \
  $mode]

# The kit's clock gates time CLK to GCLK only when "(ENA) + (!ENA * SE)" holds, which OpenSTA cannot decide with SE
# tied in scan shift, and it then leaves the gated registers untimed. Sign-off times the gates open in both modes, and
# so does this report, on a copy of the kit's sequential Liberty without that condition, made in the build folder.
set tag [dict get {WC SS TC TT BC FF} $corner]
file mkdir $build_dir/crossing_lib
proc open_gate_lib {vt} {
  global lib_dir build_dir tag
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  set source $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  set copy $build_dir/crossing_lib/[file tail $source]
  set file [open $source]
  set text [read $file]
  close $file
  set removed [regsub -all {\n *when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
  if {$removed == 0} {
    puts "crossings FAILED: no clock-gate condition in $source"
    exit 1
  }
  set temporary $copy.[pid]
  set file [open $temporary w]
  puts -nonewline $file $text
  close $file
  file rename -force $temporary $copy
  return $copy
}
proc corner_libs {vt corner} {
  global lib_dir
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  return [list \
    $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
    [open_gate_lib $vt]]
}
set corners [dict create $corner $tag]
open_corners $::env(DATABASE) 1
read_spef $::env(SPEF)
read_sdc $sdc_dir/$mode.sdc

set report [open $build_dir/[file rootname [file tail $::env(DATABASE)]]_crossings_${mode}_$corner.txt w]
set failed 0
foreach pair $pairs {
  lassign $pair from to
  foreach clock $pair {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      puts "crossings FAILED: no clock $clock in mode $mode"
      exit 1
    }
  }
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
    if {![llength $paths]} {
      puts "crossings FAILED: no $check path from $from to $to in mode $mode at $corner"
      set failed 1
      continue
    }
    set worst ""
    set at ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set at "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      }
    }
    set line [format "crossing %s %s %s -> %s %s: %d endpoints, worst %.1f ps (%s)" $mode $corner $from $to $check \
      [llength $paths] $worst $at]
    puts $report $line
    puts $line
  }
}
close $report
if {$failed} {
  exit 1
}
