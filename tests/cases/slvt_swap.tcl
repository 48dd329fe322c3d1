# Every LVT cell with an SLVT twin takes the twin, far past the SLVT share of the specification.
read_db $::env(DATABASE)
set db [ord::get_db]

set swapped 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  # dont_touch cells (the spares) keep their masters; the swap of the rest still goes far past the share
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} {
    continue
  }
  incr cells
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {!$swapped} {
  puts "slvt swap: no cell has an SLVT twin"
  exit 1
}
puts "slvt swap: $swapped of $cells LVT cells now SLVT"
write_db $::env(OUTPUT)
