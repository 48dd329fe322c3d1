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

# End straps. A rail that ends beside a macro is fed only by the stacks of the straps inside its row segment, since
# the rows stop a halo short of the macro and a strap over the halo or the macro meets no rail. Where the nearest
# strap of a net lies more than end_strap_reach inside such an end, the clock buffers that the tree places at the
# macros' clock pins and at the channels' edges draw their current along up to 9.3 um of a single rail, and they set
# the worst points of the drop map of both nets. An end strap of that net then runs end_strap_inset inside the end.
# The regular straps' centres are computed here from the stripe above and checked against the grid after pdngen.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set strap_centres [dict create VSS {} VDD {}]
for {set centre [expr {$core_x0 + $strap_pitch / 4}]} {$centre < $core_x1} {set centre [expr {$centre + $strap_pitch}]} {
  dict lappend strap_centres VSS $centre
  if {$centre + $strap_pitch / 2 < $core_x1} {
    dict lappend strap_centres VDD [expr {$centre + $strap_pitch / 2}]
  }
}
set row_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  # rows that end west of the macro and rows that start east of it, within twice the halo
  set west {}
  set east {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2.0 / $dbu}]
    if {$row_y < $y0 || $row_y > $y1} {
      continue
    }
    set row_x0 [expr {[$row_box xMin] / double($dbu)}]
    set row_x1 [expr {[$row_box xMax] / double($dbu)}]
    if {$row_x1 <= $x0 && $x0 - $row_x1 <= 2 * $macro_row_halo} {
      lappend west $row_x1
    }
    if {$row_x0 >= $x1 && $row_x0 - $x1 <= 2 * $macro_row_halo} {
      lappend east $row_x0
    }
  }
  if {[llength $west] > 0} {
    lappend row_ends [tcl::mathfunc::min {*}$west] -1
  }
  if {[llength $east] > 0} {
    lappend row_ends [tcl::mathfunc::max {*}$east] 1
  }
}
set end_straps {}
foreach {end inward} $row_ends {
  foreach net {VDD VSS} {
    set reach Inf
    foreach centre [dict get $strap_centres $net] {
      set distance [expr {($centre - $end) * $inward}]
      if {$distance >= $strap_width / 2 && $distance < $reach} {
        set reach $distance
      }
    }
    if {$reach > $end_strap_reach} {
      set centre [expr {$end + $inward * $end_strap_inset}]
      foreach other [concat {*}[dict values $strap_centres]] {
        if {abs($other - $centre) < $strap_width + $end_strap_spacing} {
          error "pdn: the end strap of $net at [format %.3f $centre] um comes within [format %.3f \
            [expr {abs($other - $centre) - $strap_width}]] um of a strap at [format %.3f $other] um"
        }
      }
      add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $strap_pitch -number_of_straps 1 \
        -offset [expr {$centre - $core_x0}]
      lappend end_straps $net $centre
      puts [format "pdn: end strap of %s at %.3f um, %.2f um inside the row end at %.3f um, where the nearest strap was\
        %.2f um inside" $net $centre $end_strap_inset $end $reach]
    }
  }
}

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

# the M9 straps as built: every regular and end strap, and no other
foreach net {VDD VSS} {
  set expected [dict get $strap_centres $net]
  foreach {end_net centre} $end_straps {
    if {$end_net eq $net} {
      lappend expected $centre
    }
  }
  set expected [lsort -real $expected]
  set built {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend built [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set built [lsort -real -unique $built]
  if {[llength $built] != [llength $expected]} {
    error "pdn: $net has [llength $built] M9 straps ([join [lmap x $built {format %.3f $x}]]), [llength $expected] expected"
  }
  foreach a $built b $expected {
    if {abs($a - $b) > 0.005} {
      error "pdn: $net strap at [format %.3f $a] um, expected at [format %.3f $b] um"
    }
  }
}
