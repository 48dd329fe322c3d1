# One input of a spare gate leaves its tie cell for the scan enable net, as a metal change that forgot to tie it back
# would leave it. make spares must fail on it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set inst [$block findInst spare_g0000_nand2x1_0]
if {$inst eq "NULL"} {
  puts "untied spare: no spare_g0000_nand2x1_0"
  exit 1
}
# dont_touch holds the spare's connections, as it would hold them against a metal change until cleared
set iterm [$inst findITerm A]
set tie_net [$iterm getNet]
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$iterm connect [$block findNet scan_en]
$tie_net setDoNotTouch 1
$inst setDoNotTouch 1
write_db $::env(OUTPUT)
puts "untied spare: spare_g0000_nand2x1_0/A moved to scan_en"
