# Macro rows. Rate-bank macros line the north edge, tracker macros the south edge west
# of the keep-out. In each pair the west macro is mirrored so that both pin edges face
# one channel, which holds the read capture, forwarding and write registers. Pairs
# abut back to back so no narrow channel is left between them.

set channel_width 14.0
set register_gap_share 0.2
set macro_grid 0.432
set macro_y_grid 0.048

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc bank_key {name pattern} {
  if {![regexp "${pattern}\\W*(\\d+)" $name -> bank]} {
    error "macro $name has no bank index after $pattern"
  }
  return [format "%02d %s" $bank $name]
}

# MACRO QUERY
set rate_macros {}
set tracker_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {[string match "*rate_bank*" $name]} {
    lappend rate_macros [list [bank_key $name rate_banks] $inst]
  } elseif {[string match "*gbn*" $name]} {
    lappend tracker_macros [list [bank_key $name tracker_banks] $inst]
  } else {
    error "macro $name belongs to neither a rate bank nor a tracker bank"
  }
}
if {[llength $rate_macros] != 8 || [llength $tracker_macros] != 4} {
  error "expected 8 rate-bank and 4 tracker macros, found [llength $rate_macros] and [llength $tracker_macros]"
}
set rate_macros [lsort -index 0 $rate_macros]
set tracker_macros [lsort -index 0 $tracker_macros]

set master [[$block findInst [[lindex $rate_macros 0 1] getName]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $channel_width}]

proc place_pairs {macros row_x0 row_y} {
  global macro_width pair_width channel_width macro_grid
  set x $row_x0
  foreach {west east} $macros {
    set west_x [snap_up $x $macro_grid]
    set east_x [snap_up [expr {$west_x + $macro_width + $channel_width}] $macro_grid]
    place_macro -macro_name [[lindex $west 1] getName] -location [list $west_x $row_y] -orientation MY
    place_macro -macro_name [[lindex $east 1] getName] -location [list $east_x $row_y] -orientation R0
    set x [expr {$east_x + $macro_width}]
  }
}

# NORTH ROW
# Flush with the north edge; the north-east gap holds the registers under the AXI pins.
# On a narrow core the row starts at the west edge and the gap takes what is left.
set north_width [expr {4 * $pair_width}]
set register_gap [expr {min($register_gap_share * $core_width, $core_width - $north_width)}]
if {$register_gap < 10.0} {
  error [format "north row of %.1f um leaves %.1f um for the registers in a %.1f um core" $north_width $register_gap $core_width]
}
set north_x0 [expr {$core_x1 - $register_gap - $north_width}]
set north_y [snap_down [expr {$core_y1 - $macro_height}] $macro_y_grid]
place_pairs $rate_macros $north_x0 $north_y

# SOUTH ROW
# Flush with the south edge, centred between the west edge and the keep-out.
set south_width [expr {2 * $pair_width}]
set south_x0 [expr {$core_x0 + ($keepout_x0 - $core_x0 - $south_width) / 2}]
set south_y [snap_up $core_y0 $macro_y_grid]
place_pairs $tracker_macros $south_x0 $south_y

foreach entry [concat $rate_macros $tracker_macros] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "MACRO %-60s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
