# A broken input for the crossing report: the axi_clk pin reaches no register, since the root buffer of its tree moves
# onto a net of its own, so that no path runs between the two clocks.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set port [$block findBTerm axi_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "no axi_clk port on a net"
  exit 1
}
set cut [odb::dbNet_create $block axi_clk_cut]
set moved 0
foreach iterm [[$port getNet] getITerms] {
  $iterm disconnect
  $iterm connect $cut
  incr moved
}
puts "$moved pins moved from the axi_clk net to axi_clk_cut"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
