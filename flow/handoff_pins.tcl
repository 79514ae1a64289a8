set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $flow_dir/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS BY EDGE
# Each signal port has one pin shape in the die margin, touching one die edge. Its
# position is the shape's centre along that edge, from the die's south-west corner.
foreach edge {west east north south} {
  set pins($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[llength $edges] != 1} {
    error "$name touches [llength $edges] die edges"
  }
  set edge [lindex $edges 0]
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  lappend pins($edge) [list $position $name [[$box getTechLayer] getName]]
}

# ORDER
# West and east edges run south to north, north and south edges west to east.
set order [open $handoff_dir/rtg_pins.txt w]
set summary {}
foreach edge {west east north south} {
  foreach pin [lsort -real -index 0 $pins($edge)] {
    lassign $pin position name layer
    puts $order [format "%s %s %s %.3f" $name $edge $layer $position]
    dict incr summary "$edge $layer"
  }
}
close $order
dict for {key count} $summary {
  puts "PINS $key $count"
}
