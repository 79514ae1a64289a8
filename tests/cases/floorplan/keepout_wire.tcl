# Bad input for scripts/check_floorplan.tcl: one M3 segment of a signal net run
# north to south through the middle of the keep-out.
# Usage: SOURCE_DATABASE=in.odb TARGET_DATABASE=out.odb openroad -exit keepout_wire.tcl
read_db $::env(SOURCE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set side [expr {([$core yMax] - [$core yMin]) / 4}]
set x [expr {[$core xMax] - $side / 2}]
set y0 [expr {[$core yMin] + $side / 4}]
set y1 [expr {[$core yMin] + 3 * $side / 4}]

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [llength [$net getITerms]]} {
    break
  }
}

# A routed net keeps its wire and gets the segment appended; a placed one gets a new wire.
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint $x $y0
$encoder addPoint $x $y1
$encoder end
puts [format "added M3 at x %.3f from y %.3f to %.3f um on %s" \
  [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [$net getName]]
write_db $::env(TARGET_DATABASE)
