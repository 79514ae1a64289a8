# Bad input for scripts/check_floorplan.tcl: one rate-bank macro moved 20 um south,
# off the north edge and out of its pair.
# Usage: SOURCE_DATABASE=in.odb TARGET_DATABASE=out.odb openroad -exit moved_macro.tcl
read_db $::env(SOURCE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*rate_bank*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 20 * $dbu}]
    puts "moved [$inst getName] 20 um south"
    break
  }
}
write_db $::env(TARGET_DATABASE)
