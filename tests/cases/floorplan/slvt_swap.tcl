# Bad input for scripts/check_floorplan.tcl: every RVT logic cell swapped to its
# SLVT twin, which takes the SLVT share far over 32%.
# Usage: SOURCE_DATABASE=in.odb TARGET_DATABASE=out.odb openroad -exit slvt_swap.tcl
read_db $::env(SOURCE_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(TARGET_DATABASE)
