source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set corner $::env(CORNER)
set corners [dict create $corner [dict get {WC SS TC TT BC FF} $corner]]
set database $::env(DATABASE)
open_corners $database 1
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $sdc_dir/func.sdc
set block [ord::get_db_block]

proc register_of {iterm} {
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst getName]
  }
  return ""
}

# port registers: the flop behind each input and ahead of each output, through at most one buffer or inverter, by the
# timer's names, which carry no escapes. The scan ports are left out, since they are timed in scan shift against the
# test clock and the chain ends are ordinary flops of the tree.
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match scan_* [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D" && [register_of $iterm] ne ""} {
      dict set port_registers [string map {\\ {}} [register_of $iterm]] [$bterm getName]
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      set name [register_of $iterm]
      if {$name eq "" && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach input [[[[$iterm getInst] findITerm A] getNet] getITerms] {
          if {[$input isOutputSignal]} {
            set name [register_of $input]
          }
        }
      }
      if {$name ne ""} {
        dict set port_registers [string map {\\ {}} $name] [$bterm getName]
      }
    }
  }
}

# latency of every register and macro clock pin, midway between early and late
set latencies [::clock_arrival::latencies]
set report [open $build_dir/[file rootname [file tail $database]]_clocks_$corner.txt w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}
line "clocks of [file tail $database] at $corner (ps)"
line [format "%-9s %9s %7s %7s %7s %7s %7s" clock registers mean min max spread ports]
set means [dict create]
set sram_lines {}
set macro_leads {}
dict for {clock pins} $latencies {
  set values {}
  set srams {}
  set ports {}
  dict for {pin corner_times} $pins {
    set time [expr {1e12 * [lindex [dict values $corner_times] 0]}]
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend srams [list [get_full_name $inst] $time]
      continue
    }
    lappend values $time
    if {[dict exists $port_registers [get_full_name $inst]]} {
      lappend ports [list [get_full_name $inst] $time]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  set worst 0.0
  foreach entry $ports {
    set worst [expr {max($worst, abs([lindex $entry 1] - $mean))}]
  }
  dict set port_distances $clock $worst
  line [format "%-9s %9d %7.1f %7.1f %7.1f %7.1f %7.1f" $clock [llength $values] $mean [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $worst]
  foreach entry $srams {
    if {$clock eq "core_clk"} {
      lappend macro_leads [lindex $entry 0] [expr {$mean - [lindex $entry 1]}]
    }
    lappend sram_lines [format "  %-36s %7.1f, %6.1f ahead of the mean, %6.1f ahead of the earliest register" \
      [lindex $entry 0] [lindex $entry 1] [expr {$mean - [lindex $entry 1]}] \
      [expr {[tcl::mathfunc::min {*}$values] - [lindex $entry 1]}]]
  }
}
line "ports: largest distance of a port register from its clock's mean, limit $port_register_window_ps for core_clk"

# The two rules of the plan that sign-off does not measure for this structure fail the script: the axi_clk mean
# within the match of the core_clk mean at every corner, and each SRAM clock pin ahead of the core_clk mean by the
# lead at the fast corner. Port skew and clock-pin slew are sign-off's, and are only reported here.
set failures {}
# The chip reaches each copy's clock pin within its pin budget of the target, so a port register may lie only the
# window less that budget from the core_clk mean (integration notes, section Balancing the copies).
set pin_budget [dict get {WC 20.6 TC 23.6 BC 25.1} $corner]
set limit [expr {$port_register_window_ps - $pin_budget}]
line [format "core_clk port registers, limit %.1f (the window less the chip's pin budget of %.1f)" $limit $pin_budget]
if {[dict get $port_distances core_clk] > $limit} {
  lappend failures [format "a port register of core_clk lies %.1f ps from its clock's mean" \
    [dict get $port_distances core_clk]]
}
if {![dict exists $means core_clk] || ![dict exists $means axi_clk]} {
  lappend failures "a clock has no register"
} else {
  set difference [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]
  line [format "axi_clk mean minus core_clk mean %.1f, limit %.1f" $difference $clock_match_ps]
  if {abs($difference) > $clock_match_ps} {
    lappend failures [format "axi_clk mean %.1f ps from the core_clk mean" $difference]
  }
}
line "SRAM clock pins, limit $sram_lead_ps ahead at the fast corner"
foreach text $sram_lines {
  line $text
}
if {[llength $sram_lines] != [llength $macro_leads] / 2} {
  lappend failures "SRAM clock pins not all on core_clk"
}
if {$corner eq "BC"} {
  if {[llength $macro_leads] / 2 != 6} {
    lappend failures "[expr {[llength $macro_leads] / 2}] SRAM clock pins found, 6 expected"
  }
  foreach {name lead} $macro_leads {
    if {$lead < $sram_lead_ps} {
      lappend failures [format "%s leads the core_clk mean by %.1f ps" $name $lead]
    }
  }
}

# slew at every clock pin of a register, gate or macro
set worst 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
line [format "largest clock pin slew %.1f at %s" $worst $worst_pin]
foreach failure $failures {
  line "clocks FAILED: $failure"
}
if {![llength $failures]} {
  line "clocks rules met at $corner"
}
close $report
if {[llength $failures]} {
  exit 1
}
