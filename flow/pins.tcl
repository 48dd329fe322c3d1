# Pins go on their layer's tracks, in the order given, spread evenly from one end of an edge segment to the other.
proc place_pin_row {names edge from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set count [llength $names]
  if {$edge in {west east}} {
    set layer $pin_layer_horizontal
    set size {0.5 0.024}
  } else {
    set layer $pin_layer_vertical
    set size {0.024 0.5}
  }
  set step [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    switch $edge {
      west {set location [list 0.25 $along]}
      east {set location [list [expr {$die_width - 0.25}] $along]}
      north {set location [list $along [expr {$die_height - 0.25}]]}
      south {set location [list $along 0.25]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set middle_y [expr {$die_height / 2}]
set middle_x [expr {$die_width / 2}]
set top [expr {$core_y + $core_height}]
set right [expr {$core_x + $core_width}]

# transmit and feedback on the west edge, drives on the east edge, north to south
place_pin_row [concat tx_valid [bus tx_i 16] [bus tx_q 16]] west $top $middle_y
place_pin_row [concat fb_valid [bus fb_i 16] [bus fb_q 16]] west $middle_y $core_y
place_pin_row [concat carrier_valid [bus carrier_i 16] [bus carrier_q 16]] east $top $middle_y
place_pin_row [concat peaking_valid [bus peaking_i 16] [bus peaking_q 16]] east $middle_y $core_y

# clocks and resets in the middle of the north edge, the AXI write channels west of them and the read channels east
place_pin_row {core_rst_n core_clk axi_clk axi_rst_n} north [expr {$middle_x - 2.0}] [expr {$middle_x + 2.0}]
place_pin_row [concat [bus s_axi_awaddr 12] s_axi_awvalid s_axi_awready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
  s_axi_wvalid s_axi_wready [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready] north [expr {$middle_x - 40.0}] [expr {$middle_x - 3.0}]
place_pin_row [concat [bus s_axi_araddr 12] s_axi_arvalid s_axi_arready [bus s_axi_rdata 32] [bus s_axi_rresp 2] \
  s_axi_rvalid s_axi_rready] north [expr {$middle_x + 3.0}] [expr {$middle_x + 40.0}]

# Scan pins share the south edge with the macros, so they stand in the gaps: scan_en and chains 0 and 1 west of the
# shaping table, then chains 2 and 3 in the splitter gap, 4 and 5 in the carrier channel, 6 and 7 in the peaking channel.
place_pin_row {scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]} south $core_x $shaping_x
place_pin_row {scan_in[2] scan_out[2] scan_in[3] scan_out[3]} south [expr {$shaping_x + $table_width}] $capture_x
place_pin_row {scan_in[4] scan_out[4] scan_in[5] scan_out[5]} south [expr {$capture_x + 2 * $table_width}] $carrier_x
place_pin_row {scan_in[6] scan_out[6] scan_in[7] scan_out[7]} south [expr {$carrier_x + 2 * $table_width}] $peaking_x
