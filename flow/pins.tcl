# Pin order by edge. Each byte lane of a stream keeps its eight data bits and its
# keep bit together, lanes in order along the edge, and the stream's control pins in
# the middle. Neighbouring pins alternate between two layers.

set pin_depth 0.5

# Tracks of each pin layer: offset and pitch across the edge, as make_tracks sets them.
set track(M4) {0.012 0.048}
set track(M6) {0.016 0.064}
set track(M5) {0.012 0.048}
set track(M7) {0.016 0.064}

proc snap_track {value layer} {
  global track
  lassign $track($layer) offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc byte_lanes {data keep first last} {
  set names {}
  for {set lane $first} {$lane <= $last} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "${data}\[[expr {8 * $lane + $bit}]\]"
    }
    lappend names "${keep}\[$lane\]"
  }
  return $names
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "${name}\[$bit\]"
  }
  return $names
}

# Places the named pins in order along one edge between two coordinates, from low to high.
proc place_edge {edge names layers from to} {
  global die_width die_height pin_depth block
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name is not a port of the design"
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [snap_track [expr {$from + ($index + 0.5) * $step}] $layer]
    switch $edge {
      west  { set location [list [expr {$pin_depth / 2}] $along] }
      east  { set location [list [expr {$die_width - $pin_depth / 2}] $along] }
      south { set location [list $along [expr {$pin_depth / 2}]] }
      north { set location [list $along [expr {$die_height - $pin_depth / 2}]] }
    }
    if {$edge in {west east}} {
      set size [list $pin_depth [expr {$layer eq "M4" ? 0.024 : 0.032}]]
    } else {
      set size [list [expr {$layer eq "M5" ? 0.024 : 0.032}] $pin_depth]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# WEST: RX STREAM, CLOCKS, RESET
set west_pins [concat \
  [byte_lanes rx_axis_tdata rx_axis_tkeep 0 31] \
  rx_axis_tvalid rx_axis_tlast rx_axis_tuser core_clk cfg_clk rst_n \
  [byte_lanes rx_axis_tdata rx_axis_tkeep 32 63]]
place_edge west $west_pins {M4 M6} [expr {$core_y0 + 0.1 * $core_height}] [expr {$core_y1 - 0.1 * $core_height}]

# EAST: TX STREAM, NORTH OF THE KEEP-OUT
set east_pins [concat \
  [byte_lanes tx_axis_tdata tx_axis_tkeep 0 31] \
  tx_axis_tvalid tx_axis_tlast tx_axis_tready \
  [byte_lanes tx_axis_tdata tx_axis_tkeep 32 63]]
place_edge east $east_pins {M4 M6} [expr {$keepout_y1 + 2.0}] [expr {$core_y1 - 2.0}]

# NORTH: AXI4-LITE AND INTERRUPT, OVER THE REGISTER GAP
set north_pins [concat \
  [bus s_axil_awaddr 16] s_axil_awvalid s_axil_awready \
  [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready \
  [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready \
  [bus s_axil_araddr 16] s_axil_arvalid s_axil_arready \
  [bus s_axil_rdata 32] [bus s_axil_rresp 2] s_axil_rvalid s_axil_rready \
  irq]
place_edge north $north_pins {M5 M7} [expr {$core_x1 - $register_gap}] [expr {$core_x1 - 2.0}]

# SOUTH: SCAN, WEST OF THE KEEP-OUT
set south_pins [list scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge south $south_pins {M5 M7} [expr {$core_x0 + 10.0}] [expr {$keepout_x0 - 10.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: [lrange $unplaced 0 20]"
}
