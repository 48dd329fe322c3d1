# The setup arcs of tx_valid in a Liberty view made 100 ps later, an error that the views check must see.
lassign $argv input output
set file [open $input]
set lines [split [read $file] \n]
close $file

set pin [lsearch -glob $lines {*pin("tx_valid")*}]
set setup [lsearch -start [expr {max($pin, 0)}] -glob $lines {*timing_type : setup_rising;}]
set next [lsearch -start [expr {$pin + 1}] -glob $lines {*pin(*}]
if {$pin < 0 || $setup < 0 || ($next >= 0 && $setup > $next)} {
  puts "changed arc: no setup arc of tx_valid in $input"
  exit 1
}

# the rise and fall constraint tables that follow, one quoted row a line
set changed 0
for {set index [expr {$setup + 1}]} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string match {*timing()*} $line] || [string match {*pin(*} $line]} {
    break
  }
  if {[string match {*values(*} $line]} {
    incr changed
  }
  if {[regexp {^(\s*(?:values\()?")([-0-9.,]*)(".*)$} $line -> head numbers tail]} {
    set later [lmap value [split $numbers ,] {format %.5f [expr {$value + 100.0}]}]
    lset lines $index $head[join $later ,]$tail
  }
}
if {$changed != 2} {
  puts "changed arc: $changed constraint tables after the setup arc of tx_valid"
  exit 1
}

set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file
puts "changed arc: setup of tx_valid 100 ps later in $output"
