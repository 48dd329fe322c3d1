source flow/settings.tcl
set database $::env(DATABASE)
read_db $database

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt: %d of %d cells (%.2f%%), limit %.0f%%" $slvt $cells $share $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
  puts "slvt check FAILED on $database"
  exit 1
}
puts "slvt check passed on $database"
