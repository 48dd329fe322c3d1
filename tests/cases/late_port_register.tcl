# A late port register for the clock report: four buffers go ahead of the clock pin of the register that drives
# carrier_q[0], through the port buffer, which moves it about 60 ps after its clock's mean at the slow corner.
read_db $::env(DATABASE)
set block [ord::get_db_block]
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set register [driver [[$block findBTerm {carrier_q[0]}] getNet]]
if {$register ne "" && [regexp {^(BUF|INV)} [[$register getMaster] getName]]} {
  set register [driver [[$register findITerm A] getNet]]
}
if {$register eq "" || ![string match SDFH* [[$register getMaster] getName]]} {
  puts "no register behind carrier_q\[0\]"
  exit 1
}
set clock [$register findITerm CLK]
set net [$clock getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set box [$register getBBox]
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master late_port_buffer_$index]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_port_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock disconnect
$clock connect $net
puts "four buffers ahead of [$register getName]/CLK"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
