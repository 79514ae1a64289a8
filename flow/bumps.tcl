# Bump map of the block, read by the floorplan, the grid and the feed point list.
# Pads are 8 um squares on a 28.3 um grid from the core origin, VSS where column
# plus row is even and VDD where it is odd, so every row and every column holds
# both nets. Rows 0 and 5 lie over the tracker and rate-bank macro rows; row 1
# clears the keep-out by 0.03 um. A pad that would touch the keep-out is left out.
# The phase gives the north row five VDD pads and keeps the VDD strap of the rows
# west of the first rate-bank pair, which a VSS landing in column 0 would cut.

set bump_pitch 28.3
set bump_size 8.0
set bump_x0 9.4
set bump_y0 19.2
set bump_columns 9
set bump_rows 6

# Pads as {net column row x y}, centres in microns from the die origin.
proc bump_pads {core_x0 core_y0 keepout_x0 keepout_y1} {
  global bump_pitch bump_size bump_x0 bump_y0 bump_columns bump_rows
  set half [expr {$bump_size / 2}]
  set pads {}
  for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
      set x [expr {$core_x0 + $bump_x0 + $column * $bump_pitch}]
      set y [expr {$core_y0 + $bump_y0 + $row * $bump_pitch}]
      if {$x + $half > $keepout_x0 && $y - $half < $keepout_y1} {
        continue
      }
      set net [expr {($column + $row) % 2 ? "VDD" : "VSS"}]
      lappend pads [list $net $column $row $x $y]
    }
  }
  return $pads
}

# Channel centre between pad columns k and k + 1, in microns from the die origin.
proc bump_channel_x {core_x0 column} {
  global bump_pitch bump_x0
  return [expr {$core_x0 + $bump_x0 + ($column + 0.5) * $bump_pitch}]
}
