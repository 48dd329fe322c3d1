# One scan flop's SE (a spare flop's SE is tied and out of the chains) taken off scan_en and left on a net of its own, as a lost scan enable would leave it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "open scan enable: no scan flop"
  exit 1
}
set pin [$flop findITerm SE]
set before [[$pin getNet] getName]
$pin disconnect
$pin connect [odb::dbNet_create $block scan_en_open]
puts "open scan enable: SE of [$flop getName] moved from $before to scan_en_open"
write_db $::env(OUTPUT)
