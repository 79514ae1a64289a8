# Usage: REGRID_DATABASE=placed.odb REGRID_FOLDER=folder openroad -exit scripts/ir_regrid.tcl
#   then FLOW_DIR=folder PLATFORM_DIR=... openroad -exit flow/pdn.tcl
# Takes the grid off a placed database and saves it as folder/2_floorplan.odb, so
# that flow/pdn.tcl draws the grid again on that placement for an IR probe of a grid
# change. The supply pins and the M7 obstructions (pad squares and the keep-out's)
# go too, since the grid stage draws them again.

read_db $::env(REGRID_DATABASE)
set block [ord::get_db_block]

# SUPPLY WIRES AND PINS
set shapes 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
    odb::dbSWire_destroy $swire
  }
  foreach pin [[lindex [$net getBTerms] 0] getBPins] {
    odb::dbBPin_destroy $pin
  }
}

# M7 OBSTRUCTIONS
set obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr obstructions
  }
}
if {!$shapes || !$obstructions} {
  error "no grid to take off: $shapes supply shapes, $obstructions M7 obstructions"
}
puts "REGRID removed $shapes supply shapes and $obstructions M7 obstructions"

file mkdir $::env(REGRID_FOLDER)
write_db $::env(REGRID_FOLDER)/2_floorplan.odb
