# GRID END CAPS
# The DRC deck counts a V1 as capped only where M2 runs more than 5 nm past it,
# and the grid's M1 to M2 stacks end exactly 5 nm past their outer cuts. A router
# via on the next track, 27 nm along, then breaks the 30 nm corner rule for two
# uncapped cuts (V1.S.3, 136 markers on R5). Each stack gets an M2 bar 6 nm past
# its outer cuts before routing, so that the router sees it.
set end_cap 6
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set capped 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set bars {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set cuts {}
      foreach box [[$sbox getBlockVia] getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {![llength $cuts]} {
        continue
      }
      set cut_x0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
      set cut_x1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
      set cut_y0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
      set cut_y1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
      lassign [$sbox getViaXY] x y
      lappend bars [list [expr {$x + $cut_x0 - $end_cap}] [expr {$y + $cut_y0}] \
        [expr {$x + $cut_x1 + $end_cap}] [expr {$y + $cut_y1}]]
    }
    foreach bar $bars {
      odb::dbSBox_create $swire $m2 {*}$bar STRIPE
      incr capped
    }
  }
}
puts "GRID END CAPS $capped M1 to M2 stacks capped on M2, $end_cap nm past the outer cuts"
