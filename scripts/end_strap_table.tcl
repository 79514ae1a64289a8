# Usage: END_STRAP_DATABASE=3_pdn.odb openroad -exit scripts/end_strap_table.tcl
# Prints the grid's end straps as a reStructuredText table in die coordinates, for
# the integration notes. An end strap is an M7 supply strap 0.288 um wide; it joins
# an M6 strap of its net where the two overlap over a V6 cut.

read_db $::env(END_STRAP_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set end_width [expr {round(0.288 * $dbu)}]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# SHAPES BY NET
set rows {}
set counts {}
foreach name {VDD VSS} {
  set ends {}
  set m6_straps {}
  set v6_cuts {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M6"} {
          lappend v6_cuts $box
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M7" && [$sbox getDX] == $end_width} {
        lappend ends $box
      } elseif {$layer eq "M6" && [$sbox getDX] > 2 * $dbu} {
        # A stack's M6 pad is under a micron long; a strap spans macros or the core.
        lappend m6_straps $box
      }
    }
  }
  if {![llength $ends]} {
    error "no end straps of $name in $::env(END_STRAP_DATABASE)"
  }

  # JOINS TO M6
  set joined 0
  foreach end [lsort -real -index 0 $ends] {
    set joins 0
    foreach strap $m6_straps {
      if {![overlap $end $strap]} {
        continue
      }
      lassign $end ex0 ey0 ex1 ey1
      lassign $strap sx0 sy0 sx1 sy1
      set crossing [list [expr {max($ex0, $sx0)}] [expr {max($ey0, $sy0)}] [expr {min($ex1, $sx1)}] [expr {min($ey1, $sy1)}]]
      foreach cut $v6_cuts {
        if {[overlap $crossing $cut]} {
          incr joins
          break
        }
      }
    }
    lassign $end ex0 ey0 ex1 ey1
    lappend rows [list $name [microns [expr {($ex0 + $ex1) / 2}]] [microns $ey0] [microns $ey1] $joins]
    if {$joins} {
      incr joined
    }
  }
  lappend counts "[llength $ends] of $name, $joined of them joined to M6"
}

# TABLE
puts ".. list-table:: End straps, die coordinates (um), written by scripts/end_strap_table.tcl"
puts "   :header-rows: 1"
puts ""
puts "   * - Net"
puts "     - x"
puts "     - y from"
puts "     - y to"
puts "     - M6 straps joined"
foreach row $rows {
  lassign $row name x y0 y1 joins
  puts "   * - $name"
  puts "     - $x"
  puts "     - $y0"
  puts "     - $y1"
  puts "     - $joins"
}
puts ""
puts "End straps: [join $counts {; }]."
