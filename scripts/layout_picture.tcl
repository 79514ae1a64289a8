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
