# Cells of the control logic by type, for the spare mix (Ludlow-DPD specification, section Spare cells): for each
# control unit, its registers and clock gates (by the patterns of spare_units in flow/settings.tcl) and every cell in
# their fan-in cones back to registers, clock gates, macros and ports. Hold buffers (hold*) are counted apart.
# Usage: BUILD_DIR=build/ludlow_dpd DATABASE=build/ludlow_dpd/final.odb openroad -no_init -no_splash -exit scripts/control_cells.tcl
source flow/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc stops {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isBlock] || [string match SDFH* $master] || [string match ICG* $master]}]
}
proc type_of {inst} {
  if {[string match hold* [$inst getName]]} {
    return "hold buffer"
  }
  return [regsub {_ASAP7_75t_} [[$inst getMaster] getName] { }]
}

foreach {unit patterns} $spare_units {
  set counts [dict create]
  set seen [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} {
      continue
    }
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    dict incr counts [type_of $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[stops $inst]} {
        continue
      }
      dict incr counts [type_of $inst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  set total 0
  set pairs {}
  dict for {type count} $counts {
    incr total $count
    lappend pairs [list $type $count]
  }
  puts "$unit: $total cells"
  foreach pair [lsort -integer -decreasing -index 1 $pairs] {
    puts [format "  %-16s %5d" {*}$pair]
  }
}
