source flow/settings.tcl
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

set file [open $build_dir/slices.txt]
set sites [split [string trim [read $file]] \n]
close $file

set worst 0.0
set worst_name ""
set missing 0
set over 0
set moved {}
foreach line $sites {
  if {[string match #* $line]} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] stage region x y orient name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set location [$inst getLocation]
  set distance [expr {hypot([ord::dbu_to_microns [lindex $location 0]] - $x, [ord::dbu_to_microns [lindex $location 1]] - $y)}]
  if {$distance > $displacement_limit} {
    incr over
  }
  if {$distance > 0.0005} {
    lappend moved [list $distance $stage $region $name]
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_name $name
  }
}

set report [open $build_dir/[file rootname [file tail $database]]_displacement.txt w]
puts $report [format "%s: %d scripted registers, %d moved, %d over %.1f um, %d missing" [file tail $database] \
  [expr {[llength $sites] - 1}] [llength $moved] $over $displacement_limit $missing]
puts $report [format "largest displacement %.3f um (%s)" $worst $worst_name]
foreach entry [lrange [lsort -real -decreasing -index 0 $moved] 0 19] {
  puts $report [format "%8.3f um  stage %-2s %-9s %s" {*}$entry]
}
close $report
if {$missing} {
  error "displacement: $missing scripted registers are not in $database"
}
