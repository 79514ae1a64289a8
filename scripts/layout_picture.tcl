set database $::env(PICTURE_DATABASE)
set box_file $::env(PICTURE_BOXES)

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stream [open $box_file w]

# DIE AND KEEP-OUT
set die [$block getDieArea]
puts $stream "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $stream "keepout keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# BUMP PADS
# Each pad is the M7 obstruction over its square; its net is that of the M7
# strips inside it.
set m7_boxes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
        lappend m7_boxes [list $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7" || [$box getDX] != 8 * $units || [$box getDY] != 8 * $units} {
    continue
  }
  set pad_net ""
  foreach shape $m7_boxes {
    lassign $shape name x0 y0 x1 y1
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 == [$box yMin] && $y1 == [$box yMax]} {
      set pad_net $name
    }
  }
  puts $stream "pad_$pad_net pad [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# INSTANCES BY UNIT
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set class [$master getType]
  if {$class eq "CORE_WELLTAP" || [string match "*TAP*" [$master getName]]} {
    continue
  }
  set name [$instance getName]
  set unit [lindex [split $name "/."] 0]
  if {[$master isBlock]} {
    set unit macro
  }
  set box [$instance getBBox]
  puts $stream "$unit $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
puts "units per micron $units"
