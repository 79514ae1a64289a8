# Usage: CHECK_DATABASE=6_final.odb PIN_ORDER=rtg_pins.txt openroad -exit scripts/check_pin_order.tcl
# Prints PASS or FAIL per rule and exits 1 on any failure.

set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc first {items count} {
  if {![llength $items]} {
    return none
  }
  return [join [lrange $items 0 [expr {$count - 1}]] {, }]
}

proc finish {} {
  global failures
  puts [expr {$failures ? "CHECK PIN ORDER FAIL ($failures)" : "CHECK PIN ORDER PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

foreach variable {CHECK_DATABASE PIN_ORDER} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    result inputs 0 "$variable is not set or names no file"
    finish
  }
}

# PIN ORDER FILE
# One line per pin: name, edge, layer, position in um.
set file_pins {}
set unparsed {}
set number 0
set stream [open $::env(PIN_ORDER) r]
while {[gets $stream line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 4 || [lindex $fields 1] ni {west east north south}
      || ![string is double -strict [lindex $fields 3]]} {
    lappend unparsed "line $number"
    continue
  }
  lappend file_pins $fields
}
close $stream
result parse [expr {![llength $unparsed] && [llength $file_pins]}] \
  "[llength $file_pins] lines read, [llength $unparsed] not parsed: [first $unparsed 3]"

# DATABASE PINS
# Edge is the die side that the pin shape touches; position is its centre along
# that side.
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set database_faults {}
set database_pins [dict create]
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
    lappend database_faults "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set sides [dict create \
    west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]]
  set touched [dict keys [dict filter $sides value 1]]
  if {[llength $touched] != 1} {
    lappend database_faults "$name touches [llength $touched] edges"
    continue
  }
  set edge [lindex $touched 0]
  set centre [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
  dict set database_pins $name [list $edge [[$box getTechLayer] getName] [expr {$centre / 2.0 / $dbu}]]
}
result database [expr {![llength $database_faults] && [dict size $database_pins]}] \
  "[dict size $database_pins] signal pins on the die edges, faults: [first $database_faults 3]"

# NAMES
set seen [dict create]
set repeated {}
foreach pin $file_pins {
  set name [lindex $pin 0]
  if {[dict exists $seen $name]} {
    lappend repeated $name
  }
  dict set seen $name 1
}
set missing [lmap name [dict keys $database_pins] {if {[dict exists $seen $name]} continue; set name}]
set extra [lmap name [dict keys $seen] {if {[dict exists $database_pins $name]} continue; set name}]
result names [expr {![llength $missing] && ![llength $extra] && ![llength $repeated]}] \
  "[dict size $seen] names, [llength $missing] ports missing: [first $missing 3]; [llength $extra] not ports: [first $extra 3]; [llength $repeated] repeated: [first $repeated 3]"

# EDGES, LAYERS AND POSITIONS
set wrong_edge {}
set wrong_layer {}
set wrong_position {}
foreach pin $file_pins {
  lassign $pin name edge layer position
  if {![dict exists $database_pins $name]} {
    continue
  }
  lassign [dict get $database_pins $name] database_edge database_layer database_position
  if {$edge ne $database_edge} {
    lappend wrong_edge "$name $edge (database $database_edge)"
  }
  if {$layer ne $database_layer} {
    lappend wrong_layer "$name $layer (database $database_layer)"
  }
  if {abs($position - $database_position) > 0.0005} {
    lappend wrong_position [format "%s %.3f (database %.3f)" $name $position $database_position]
  }
}
result edges [expr {![llength $wrong_edge] && [llength $file_pins]}] \
  "[llength $wrong_edge] pins on another edge: [first $wrong_edge 3]"
result layers [expr {![llength $wrong_layer] && [llength $file_pins]}] \
  "[llength $wrong_layer] pins on another layer: [first $wrong_layer 3]"
result positions [expr {![llength $wrong_position] && [llength $file_pins]}] \
  "[llength $wrong_position] pins at another position: [first $wrong_position 3]"

# ORDER
# Each edge is one block of lines, its pins in the database's order along the edge.
set order_faults {}
set blocks {}
foreach pin $file_pins {
  set edge [lindex $pin 1]
  if {[lindex $blocks end] ne $edge} {
    if {$edge in $blocks} {
      lappend order_faults "$edge lines are split"
    }
    lappend blocks $edge
  }
}
foreach edge {west east north south} {
  set file_sequence [lmap pin $file_pins {if {[lindex $pin 1] ne $edge} continue; lindex $pin 0}]
  set database_sequence {}
  foreach {name pin} $database_pins {
    if {[lindex $pin 0] eq $edge} {
      lappend database_sequence [list [lindex $pin 2] $name]
    }
  }
  set database_sequence [lmap item [lsort -real -index 0 $database_sequence] {lindex $item 1}]
  set length [expr {max([llength $file_sequence], [llength $database_sequence])}]
  for {set index 0} {$index < $length} {incr index} {
    if {[lindex $file_sequence $index] ne [lindex $database_sequence $index]} {
      lappend order_faults "$edge pin [expr {$index + 1}] is [lindex $file_sequence $index], database [lindex $database_sequence $index]"
      break
    }
  }
}
result order [expr {![llength $order_faults] && [llength $file_pins]}] \
  "edges in the order $blocks, faults: [first $order_faults 4]"

finish
