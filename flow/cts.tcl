source flow/settings.tcl
source flow/load.tcl
source flow/backend.tcl
set_thread_count $threads
open_corners $build_dir/scan.odb 0
read_sdc $sdc_dir/func.sdc
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# A buffer at a spot of the spine, between an existing net and a new one of the given name. No net is named like an
# instance, since SPEF would read such a net back as that instance's pins.
proc add_buffer {master name x y input output_name} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_x {name} {
  global block
  return [um [[[$block findBTerm $name] getBBox] xCenter]]
}

proc inst_x {inst} {
  set box [$inst getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# regions between the macro columns, west to east
set core [$block getCoreArea]
set columns {}
set macro_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [um [$box xMin]] [um [$box xMax]]]
    set macro_top [expr {max($macro_top, [um [$box yMax]])}]
  }
}
set edge [um [$core xMin]]
set tap_x {}
foreach column [lsort -real -index 0 $columns] {
  lassign $column left right
  if {$left - $edge > 1.0} {
    lappend tap_x [expr {($edge + $left) / 2}]
  }
  set edge [expr {max($edge, $right)}]
}
lappend tap_x [expr {($edge + [um [$core xMax]]) / 2}]
set region_names [dict keys $regions]
if {[llength $tap_x] != [llength $region_names]} {
  error "cts: [llength $tap_x] gaps between macro columns for [llength $region_names] regions"
}

# The spine runs midway up the north strip, on a row.
set core_y [um [$core yMin]]
set spine_y [expr {($macro_top + $macro_row_halo + [um [$core yMax]]) / 2}]
set spine_y [expr {$core_y + round(($spine_y - $core_y) / $row_height) * $row_height}]

# core_clk spine: the root under the pin drives one spine buffer for the taps on each side of it
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]
set root_x [pin_x core_clk]
set root [add_buffer $clock_root_cell core_clk_root $root_x $spine_y $clock_net core_clk_spine]
set spine [dict create]
foreach side {west east} {
  set xs {}
  foreach x $tap_x {
    if {($x < $root_x) == ($side eq "west")} {
      lappend xs $x
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  dict set spine $side [add_buffer $clock_spine_cell core_clk_spine_$side $x $spine_y $root core_clk_spine_${side}_net]
}
set taps {}
foreach region $region_names x $tap_x {
  set side [expr {$x < $root_x ? "west" : "east"}]
  dict set taps $region [add_buffer $clock_tap_cell core_clk_tap_$region $x $spine_y [dict get $spine $side] core_clk_$region]
}

# Every register and clock gate moves to the tap nearest in x. The SRAM clock pins stay off the tree until it is
# built, because the tree builder would put them on a macro tree of their own.
set srams {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    lappend srams $iterm
    continue
  }
  set nearest ""
  set distance 1e9
  foreach region $region_names x $tap_x {
    if {abs([inst_x $inst] - $x) < $distance} {
      set distance [expr {abs([inst_x $inst] - $x)}]
      set nearest $region
    }
  }
  $iterm connect [dict get $taps $nearest]
}

# axi_clk trunk of the same root and tap cells, its tap above the slave
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_sinks [$axi_net getITerms]
set axi_x 0.0
foreach iterm $axi_sinks {
  set axi_x [expr {$axi_x + [inst_x [$iterm getInst]] / [llength $axi_sinks]}]
}
set axi_y [expr {$spine_y + $row_height}]
set axi_root [add_buffer $clock_root_cell axi_clk_root [pin_x axi_clk] $axi_y $axi_net axi_clk_spine]
set axi_spine [add_buffer $clock_spine_cell axi_clk_spine_driver [expr {([pin_x axi_clk] + $axi_x) / 2}] $axi_y $axi_root \
  axi_clk_trunk]
set axi_tap [add_buffer $clock_tap_cell axi_clk_tap $axi_x $axi_y $axi_spine axi_clk_slave]
foreach iterm $axi_sinks {
  $iterm disconnect
  $iterm connect $axi_tap
}

# Each clock gate drives its registers straight, at most a gate cluster of them from its own clone. A tree below a gate
# put its registers up to 160 ps after those below the taps (r10), and the balance then padded every subtree to them.
proc halve {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $size] [halve [lrange $sorted $half end] $size]]
}

proc gap_of {x} {
  global tap_x
  set best 0
  for {set i 1} {$i < [llength $tap_x]} {incr i} {
    if {abs($x - [lindex $tap_x $i]) < abs($x - [lindex $tap_x $best])} {
      set best $i
    }
  }
  return $best
}

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set tap_nets [lmap region $region_names {[dict get $taps $region] getName}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_clones 0
foreach inst $gates {
  set output [[$inst findITerm GCLK] getNet]
  set entries {}
  set nested 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [string match ICG* [[$load getMaster] getName]]} {
      set nested 1
    }
    lassign [$iterm getAvgXY] found x y
    lappend entries [list $x $y $iterm]
  }
  if {$nested || ![llength $entries]} {
    error "cts: clock gate [$inst getName] drives a macro or another gate"
  }
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [gap_of [um [lindex $entry 0]]] $entry
  }
  set parts {}
  dict for {gap members} $groups {
    foreach part [halve $members $clock_gate_cluster_size] {
      lappend parts [list $gap $part]
    }
  }
  set parts [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} $parts]
  set clock_net [[$inst findITerm CLK] getNet]
  set on_tap [expr {[$clock_net getName] in $tap_nets}]
  set first 1
  foreach entry $parts {
    lassign $entry gap part
    set x [expr {int([tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / [llength $part])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part])}]
    if {$first} {
      set first 0
      set gate $inst
      $gate swapMaster $gate_master
    } else {
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_clone_[incr gate_clones]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block [$output getName]_part_$gate_clones]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach load $part {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $net
      }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    if {$on_tap} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [dict get $taps [lindex $region_names $gap]]
    }
  }
}
puts "clock gates: [llength $gates] gates sized to $clock_gate_cell, $gate_clones clones added"

# leaves below the taps
set leaf_nets [concat [dict values $taps] [list $axi_tap]]

# The spine stays where it was placed, since the tree builder would move each tap to the middle of its leaves.
legalize
foreach inst [$block getInsts] {
  if {[string match *_clk_root [$inst getName]] || [string match *_clk_spine_* [$inst getName]] || [string match *_clk_tap* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [lmap net $leaf_nets {$net getName}]] -buf_list $clock_tree_cells \
  -root_buf [lindex $clock_tree_cells 0] -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -apply_ndr none

# The tree builder does not see the macros. It can leave a leaf buffer on the far side of a macro column from its
# registers, or give one leaf registers on both sides of a column or at both ends of one, and the router then takes
# that leaf net round the macro or along the column on the lower layers: in the first routed run, three such nets gave
# 22 clock pins a typical-corner slew of 115 ps against the 60 ps limit, and with the registers grouped by column
# alone, one register 64 um south of its leaf's others still reached 62 ps. Every leaf net's registers are therefore
# grouped by the gap between macro columns that they sit in (the nearest tap in x), and within a gap into clusters
# in which each register lies within the leaf cluster distance of another. The leaf buffer drives its largest cluster
# from that cluster's centre, and each other cluster gets a buffer of its own at its centre, fed from the leaf
# buffer's input, so that only the upper tree levels, which drive a few buffer inputs, run far.
proc nearest_gap {x} {
  global tap_x
  set best 0
  for {set i 1} {$i < [llength $tap_x]} {incr i} {
    if {abs($x - [lindex $tap_x $i]) < abs($x - [lindex $tap_x $best])} {
      set best $i
    }
  }
  return $best
}

# single-linkage clusters of {x y iterm} entries, at a Manhattan distance in database units
proc link_clusters {entries distance} {
  set count [llength $entries]
  set label {}
  for {set i 0} {$i < $count} {incr i} {
    lappend label $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $entries $i] xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $entries $j] xj yj
      if {abs($xi - $xj) + abs($yi - $yj) <= $distance} {
        set from [lindex $label $j]
        set to [lindex $label $i]
        if {$from != $to} {
          set label [lmap value $label {expr {$value == $from ? $to : $value}}]
        }
      }
    }
  }
  set clusters [dict create]
  foreach entry $entries value $label {
    dict lappend clusters $value $entry
  }
  return [dict values $clusters]
}

set leaf_moves 0
set leaf_splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} {
    continue
  }
  set groups [dict create]
  set leaf 1
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [nearest_gap [um $x]] [list $x $y $iterm]
  }
  if {!$leaf || ![dict size $groups]} {
    continue
  }
  set clusters {}
  dict for {gap entries} $groups {
    lappend clusters {*}[link_clusters $entries [dbu $clock_leaf_link_um]]
  }
  set clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clusters]
  set first 1
  foreach loads $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $loads {lindex $entry 0}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $loads {lindex $entry 1}]] / [llength $loads]}]
    if {$first} {
      set first 0
      set box [$inst getBBox]
      set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set box_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($box_x - $x) + abs($box_y - $y) > [dbu 10.0]} {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        incr leaf_moves
      }
      continue
    }
    set net [add_buffer [lindex $clock_tree_cells 0] clock_leaf_[incr leaf_splits] [um $x] [um $y] $input \
      clock_leaf_${leaf_splits}_net]
    foreach entry $loads {
      [lindex $entry 2] disconnect
      [lindex $entry 2] connect $net
    }
  }
}
puts "clock leaves: $leaf_moves leaf buffers moved to their registers, $leaf_splits added for registers apart from their leaf"

# The tree builder gives every buffer of the tree the one cell that it is given, while most buffers drive a few clock
# gates close by: in r23 the 137 leaf buffers, BUFx12f, fed 5 clock pins each on average and drew 1.6 mW at the
# typical corner, two thirds of it their own internal power. Each buffer of the tree therefore starts at the smallest
# of the sizes and moves up a size while a pin of its net sees a slower edge at the slow corner than the tree's limit,
# which leaves room below the clock-pin limit for the routes.
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set tree_buffers [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clock_leaf_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_tree_sizes 0]]
    dict set tree_buffers $inst 0
  }
}
for {set pass 0} {$pass < [llength $clock_tree_sizes]} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set upsized 0
  dict for {inst size} $tree_buffers {
    if {$size < [llength $clock_tree_sizes] - 1 && [net_slew [[$inst findITerm Y] getNet]] > $clock_tree_slew_ps} {
      dict set tree_buffers $inst [incr size]
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_tree_sizes $size]]
      incr upsized
    }
  }
  puts "clock tree sizing pass $pass: $upsized of [dict size $tree_buffers] buffers upsized"
  if {!$upsized} {
    break
  }
}
set counts [dict create]
dict for {inst size} $tree_buffers {
  dict incr counts [lindex $clock_tree_sizes $size]
}
puts "clock tree sizes: $counts"

# Each SRAM gets a buffer at its clock pin, fed from the spine on its side.
foreach iterm $srams {
  set inst [$iterm getInst]
  set side [expr {[inst_x $inst] < $root_x ? "west" : "east"}]
  set box [$iterm getBBox]
  set name [lindex [split [$inst getName] .] end-1]
  set net [add_buffer $clock_tap_cell core_clk_sram_$name [um [$box xMin]] [um [$box yMin]] [dict get $spine $side] \
    core_clk_sram_${name}_net]
  $iterm connect $net
}
legalize

# propagated clocks and port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The subtree of a register: its clock gate, whose delay buffers go ahead of the clock pin, since at the output one
# would drive all of the gate's registers; else the register's own clock net, whose ungated registers share their
# delay buffers.
proc subtree_of {iterm} {
  set load $iterm
  while {1} {
    set inst [[driver_of [$load getNet]] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list [$inst getName] gate]
    }
    if {[string match *_clk_tap* [$inst getName]] || [$inst findITerm A] eq "NULL"} {
      return [list [[$iterm getNet] getName] net]
    }
    set load [$inst findITerm A]
  }
}

# Delay buffers in series ahead of load pins that share one net, at the first pin.
proc delay_loads {loads count} {
  global block clock_delay_cell clock_delay_drive_cell delay_count
  set net [[lindex $loads 0] getNet]
  set box [[lindex $loads 0] getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set name clock_delay_[incr delay_count]
    set cell [expr {$i == $count - 1 && [llength $loads] > 1 ? $clock_delay_drive_cell : $clock_delay_cell}]
    set output [add_buffer $cell $name [um [$box xMin]] [um [$box yMin]] $net ${name}_net]
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}
set delay_count 0
set split_count 0

# mean latency of each subtree at a corner, in ps, with its load pins
proc subtree_latencies {corner} {
  global block
  set found [dict create]
  set times [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corner_times} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set key [subtree_of $iterm]
      if {[lindex $key 1] eq "net"} {
        dict lappend found $key $iterm
      } else {
        dict set found $key [[$block findInst [lindex $key 0]] findITerm CLK]
      }
      dict lappend times $key [expr {1e12 * [dict get $corner_times $corner]}]
    }
  }
  set result {}
  dict for {key values} $times {
    lappend result [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] [dict get $found $key]]
  }
  return $result
}

# The steps that every subtree below a net of the tree needs go once ahead of the net's driver, and each subtree keeps
# only the steps that it needs beyond them. In r23 the delay buffers went ahead of each subtree alone: 1,277 of them
# fed the 486 clock gates, 2.6 to a gate, where the gates below one leaf buffer needed from 1 to 9 steps, and common
# steps ahead of the leaf buffers would have saved 828 buffers of the 4.2 mW that the 1,270 delay buffers drew at
# the typical corner (power/instances.tsv of r23). Each load pin of a net is one entry: a clock gate's clock pin, the
# registers straight on the net together, or a buffer of the tree with what its own net passed up. The steps go up
# through the tree's buffers, delay buffers and taps, and no further, since a spine net also feeds the SRAM clocks.
proc tree_buffer {inst} {
  set name [$inst getName]
  expr {[string match clkbuf_* $name] || [string match clock_leaf_* $name] || [string match clock_split_* $name] || \
    [string match clock_delay_* $name] || [string match *_clk_tap* $name]}
}

# steps: {pin steps} of the clock gates' pins and the buffers' inputs; groups: {net {steps pins}} of registers
proc hoist {net} {
  upvar steps steps groups groups
  set entries {}
  set group_seen 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend entries [list pin $iterm [expr {[dict exists $steps $iterm] ? [dict get $steps $iterm] : 0}]]
    } elseif {[tree_buffer $inst] && [[$inst getMaster] getName] ne ""} {
      set below [hoist [[$inst findITerm Y] getNet]]
      dict set steps $iterm $below
      lappend entries [list pin $iterm $below]
    } elseif {!$group_seen} {
      set group_seen 1
      set name [$net getName]
      lappend entries [list group $name [expr {[dict exists $groups $name] ? [lindex [dict get $groups $name] 0] : 0}]]
    }
  }
  if {![llength $entries]} {
    return 0
  }
  set common [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
  if {$common > 0} {
    foreach entry $entries {
      lassign $entry kind handle count
      if {$kind eq "pin"} {
        dict set steps $handle [expr {$count - $common}]
      } else {
        dict set groups $handle [list [expr {$count - $common}] [lindex [dict get $groups $handle] 1]]
      }
    }
  }
  return $common
}

# Delay buffers for each subtree's steps, with the common ones hoisted; returns how many were added.
proc delay_subtrees {subtrees target} {
  global block clock_delay_step_ps
  set steps [dict create]
  set groups [dict create]
  foreach entry $subtrees {
    lassign $entry mean count loads
    set count [expr {int(($target - $mean) / $clock_delay_step_ps)}]
    if {$count <= 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match ICG* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      dict set steps [lindex $loads 0] $count
    } else {
      dict set groups [[[lindex $loads 0] getNet] getName] [list $count $loads]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match *_clk_tap* [$inst getName]]} {
      set iterm [$inst findITerm A]
      dict set steps $iterm [hoist [[$inst findITerm Y] getNet]]
    }
  }
  set added 0
  dict for {iterm count} $steps {
    if {$count > 0} {
      delay_loads [list $iterm] $count
      incr added $count
    }
  }
  dict for {name entry} $groups {
    lassign $entry count loads
    if {$count > 0} {
      delay_loads $loads $count
      incr added $count
    }
  }
  return $added
}

# The tree builder leaves some leaf nets long enough for a slow edge at their far registers. Each such net gets a
# second buffer for the half of its registers farther from its driver, until every clock pin meets the typical
# corner's limit at the slow corner.
for {set pass 0} {$pass < 3} {incr pass} {
  sta::worst_slack_cmd max
  set slow_nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_pin_slew_ps} {
      dict set slow_nets [[sta::sta_to_db_pin $pin] getNet] 1
    }
  }
  foreach net [dict keys $slow_nets] {
    lassign [[driver_of $net] getAvgXY] found x0 y0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $iterm]
      }
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
    set split [add_buffer [lindex $clock_tree_cells 0] clock_split_[incr split_count] [um $x] [um $y] $net \
      clock_split_${split_count}_net]
    foreach entry $far {
      [lindex $entry 3] disconnect
      [lindex $entry 3] connect $split
    }
  }
  puts "clock slew pass $pass: [dict size $slow_nets] leaf nets split"
  if {![dict size $slow_nets]} {
    break
  }
  legalize
  estimate_parasitics -placement
}

# The tree builder does not balance the subtrees of the taps and clock gates against each other, so every subtree,
# of either clock, gets delay buffers at its top until its mean reaches that of the latest subtree at the slow corner.
# The count rounds down: rounded to the nearest step, a subtree could pass the latest one, and each pass then raised
# the target again (r11: from 429 to 471 ps in four passes).
# This also brings the axi_clk registers to the core_clk mean, for the same-edge hold checks between the two.
set slow_corner [lindex [dict keys $corners] 0]
set fast_corner [lindex [dict keys $corners] end]
for {set pass 0} {$pass < 4} {incr pass} {
  set subtrees [subtree_latencies $slow_corner]
  set means [lmap entry $subtrees {lindex $entry 0}]
  set target [tcl::mathfunc::max {*}$means]
  if {$pass == 0} {
    foreach entry [lrange [lsort -real -decreasing -index 0 $subtrees] 0 4] {
      puts [format "latest subtree: %.1f ps, %d registers, at %s" {*}[lrange $entry 0 1] \
        [[[lindex [lindex $entry 2] 0] getInst] getName]]
    }
  }
  set added [delay_subtrees $subtrees $target]
  puts [format "clock balance pass %d: %d subtrees from %.1f to %.1f ps, %d delay buffers added" $pass \
    [llength $subtrees] [tcl::mathfunc::min {*}$means] $target $added]
  if {$added == 0} {
    break
  }
  legalize
  estimate_parasitics -placement
}

# SRAM clocks lead the register mean at the fast corner by the macros' hold, with one delay step to spare, and are
# kept no earlier than that, since the read data would then need hold repair at the slow corner.
for {set pass 0} {$pass < 3} {incr pass} {
  set mean [mean_clock_arrival core_clk $fast_corner]
  set added 0
  dict for {pin corner_times} [dict get [::clock_arrival::latencies] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set lead [expr {$mean - 1e12 * [dict get $corner_times $fast_corner]}]
    set count [expr {int(($lead - $sram_lead_ps - $clock_delay_step_fast_ps) / $clock_delay_step_fast_ps)}]
    if {$count > 0} {
      delay_loads [list [[[driver_of [$iterm getNet]] getInst] findITerm A]] $count
      incr added $count
    }
    puts [format "%s leads the core_clk mean by %.1f ps at %s" [get_full_name $pin] $lead $fast_corner]
  }
  if {$added == 0} {
    break
  }
  legalize
  estimate_parasitics -placement
}
read_sdc $sdc_dir/func.sdc

# timing repair at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
legalize
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps
legalize
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
legalize
check_placement -verbose

# cells that the tree and repair added
global_connect

write_db $build_dir/cts.odb
