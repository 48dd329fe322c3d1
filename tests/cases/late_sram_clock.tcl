# A broken clock tree for the clock report: the capture SRAM's clock pin moves from its own early buffer onto the
# leaf net of a register beside it, so that it no longer leads the core_clk mean.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set sram [$block findInst u_memories.u_capture.u_ram]
if {$sram eq "NULL"} {
  puts "no capture SRAM"
  exit 1
}
set clock [$sram findITerm clk]
lassign [$clock getAvgXY] found x y
set nearest ""
set distance 1e12
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  lassign [$pin getAvgXY] found px py
  if {abs($px - $x) + abs($py - $y) < $distance} {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set nearest $pin
  }
}
$clock disconnect
$clock connect [$nearest getNet]
puts "clk of [$sram getName] moved to [[$nearest getNet] getName], the leaf of [[$nearest getInst] getName]"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
