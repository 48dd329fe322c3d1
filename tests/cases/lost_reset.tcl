lassign $argv input output
set flop {u_axi.s_axi_bvalid$}
set reset axi_reset_n
# the AXI reset port and both flops of its tree, which the response flops read together
set reset_nets {axi_rst_n axi_reset_first_n axi_reset_n}

set file [open $input]
set lines [split [read $file] \n]
close $file

# a cell runs from the line with its name to the line with ");"
proc cell_end {lines first} {
  for {set index $first} {$index < [llength $lines]} {incr index} {
    if {[string trim [lindex $lines $index]] eq ");"} {
      return $index
    }
  }
  return -1
}

# net on D of the flop
set start [lsearch -glob $lines "*\\\\$flop*"]
if {$start < 0} {
  puts "lost reset: no flop $flop in $input"
  exit 1
}
set data ""
for {set index $start} {$index <= [cell_end $lines $start]} {incr index} {
  regexp {\.D\(([^)]+)\)} [lindex $lines $index] -> data
}

# gate that drives it
set index [lsearch -glob $lines "*.Y([string map {\\ \\\\ [ \\[ ] \\]} $data])*"]
if {$data eq "" || $index < 0} {
  puts "lost reset: no gate drives D of $flop"
  exit 1
}
while {$index > 0 && ![regexp {^\s+\S+\s+\S+\s+\($} [lindex $lines $index]]} {
  incr index -1
}
set gate $index

# The reset input of the gate is the reset net, or a net that a gate of the reset nets alone drives.
set targets [list $reset]
for {set index $gate} {$index <= [cell_end $lines $gate]} {incr index} {
  if {![regexp {\.[A-Z][0-9]*\(([^)]+)\)} [lindex $lines $index] -> input] || [regexp {\.Y\(} [lindex $lines $index]]} {
    continue
  }
  set driver [lsearch -glob $lines "*.Y([string map {\\ \\\\ [ \\[ ] \\]} $input])*"]
  if {$driver < 0} {
    continue
  }
  while {$driver > 0 && ![regexp {^\s+\S+\s+\S+\s+\($} [lindex $lines $driver]]} {
    incr driver -1
  }
  set sources {}
  for {set line $driver} {$line <= [cell_end $lines $driver]} {incr line} {
    if {[regexp {\.[A-Z][0-9]*\(([^)]+)\)} [lindex $lines $line] -> source] && ![regexp {\.Y\(} [lindex $lines $line]]} {
      lappend sources $source
    }
  }
  set others 0
  foreach source $sources {
    if {$source ni $reset_nets} {
      incr others
    }
  }
  if {[llength $sources] > 0 && $others == 0} {
    lappend targets $input
  }
}

# Tying the gate's reset input to its inactive level removes the flop's reset and keeps the rest of its next-state logic.
set changed 0
for {set index $gate} {$index <= [cell_end $lines $gate]} {incr index} {
  set line [lindex $lines $index]
  foreach target $targets {
    if {[regsub "\\([string map {\\ \\\\} $target]\\)" $line {(1'b1)} line]} {
      lset lines $index $line
      incr changed
    }
  }
}
if {!$changed} {
  puts "lost reset: the gate on D of $flop does not read $reset"
  exit 1
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file
lassign [string trim [lindex $lines $gate]] cell name
puts "lost reset: $name ($cell) on D of $flop now reads 1'b1 in place of [join $targets {, }]"
