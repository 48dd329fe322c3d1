read_db $::env(DATABASE)
set block [ord::get_db_block]
set chain 3

# walk half way down the chain from its scan_in port
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set flops {}
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  lappend flops $next
  set net [[$next findITerm QN] getNet]
}
if {[llength $flops] < 2} {
  puts "chain $chain has [llength $flops] flops"
  exit 1
}

set cut [lindex $flops [expr {[llength $flops] / 2}]]
[$cut findITerm SI] disconnect
puts "chain $chain: SI of [$cut getName], flop [expr {[llength $flops] / 2 + 1}] of [llength $flops], left open"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
