# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M8 and M9 only, so that M3 to M7 stay free for signals. The M9 straps are the
# block's supply pins and reach the rails by stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]

# Each M8 strap runs midway between two rails and is narrow, because pdngen finds no room for the stacked vias of any
# rail that an M8 strap covers or comes near, of either net. A stripe's offset is its centre line, so that the strap
# keeps 75 nm from the M8 pads of the rails' stacked vias on both sides (M8.S.1 asks for 40 nm), and its V8 cuts keep
# their 57 nm from theirs (V8.S.1-2).
add_pdn_stripe -grid core -layer M8 -nets VDD -width $rail_strap_width -pitch $strap_pitch \
  -offset [expr {11.5 * $row_height}]
add_pdn_stripe -grid core -layer M8 -nets VSS -width $rail_strap_width -pitch $strap_pitch \
  -offset [expr {32.5 * $row_height}]

# The stacked vias from the rails and from the SRAM pins to the M9 straps are single rows of cuts. The cut pitch holds
# for every cut layer of the stack: 100 nm keeps V6 and V7 cuts 68 nm apart (45 nm asked) and V8 cuts 60 nm apart
# (57 nm asked), where pdngen's default packs V6 at 34 nm. Six cuts a layer keep the M7 pad 554 nm wide, under M7's
# 640 nm bound on a horizontal width, where the full strap width made it 780 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cut_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, reached from the M9 straps that cross each macro
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cut_columns

pdngen
