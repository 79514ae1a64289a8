# Macro rows. Rate-bank macros line the north edge, tracker macros the south edge west
# of the keep-out. In each pair the west macro is mirrored so that both pin edges face
# one channel, which holds the read capture, forwarding and write registers.

set channel_width 14.0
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

# Each pair is centred on its channel, which lies midway between a VDD and a VSS
# pad of the bump row over the macros, so both nets land within about 14 um of
# the pair and no landing covers the channel.
proc place_pairs {macros channel_centres row_y} {
  global macro_width channel_width macro_grid
  foreach {west east} $macros centre $channel_centres {
    set west_x [expr {round(($centre - $channel_width / 2 - $macro_width) / $macro_grid) * $macro_grid}]
    set east_x [snap_up [expr {$west_x + $macro_width + $channel_width}] $macro_grid]
    place_macro -macro_name [[lindex $west 1] getName] -location [list $west_x $row_y] -orientation MY
    place_macro -macro_name [[lindex $east 1] getName] -location [list $east_x $row_y] -orientation R0
  }
}

source flow/bumps.tcl

# NORTH ROW
# Flush with the north edge, on the channel centres between pad columns 0 and 1,
# 2 and 3, 4 and 5, 6 and 7; the north-east gap holds the registers under the
# AXI pins.
set north_centres [lmap column {0 2 4 6} {bump_channel_x $core_x0 $column}]
set north_x1 [expr {[lindex $north_centres end] + $pair_width / 2}]
set register_gap [expr {$core_x1 - $north_x1}]
if {[lindex $north_centres 0] - $pair_width / 2 < $core_x0 || $register_gap < 30.0} {
  error [format "north row ends %.1f um from the east edge of a %.1f um core" $register_gap $core_width]
}
set north_y [snap_down [expr {$core_y1 - $macro_height}] $macro_y_grid]
place_pairs $rate_macros $north_centres $north_y

# SOUTH ROW
# Flush with the south edge west of the keep-out, on the channel centres between
# pad columns 2 and 3, and 4 and 5.
set south_centres [lmap column {2 4} {bump_channel_x $core_x0 $column}]
if {[lindex $south_centres end] + $pair_width / 2 > $keepout_x0} {
  error "south row reaches the keep-out"
}
set south_y [snap_up $core_y0 $macro_y_grid]
place_pairs $tracker_macros $south_centres $south_y

foreach entry [concat $rate_macros $tracker_macros] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "MACRO %-60s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
