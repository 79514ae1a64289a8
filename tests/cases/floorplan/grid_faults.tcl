# Bad input for scripts/check_floorplan.tcl's grid rules: one rate-bank pair moved
# 5 um east off its channel centre, a VSS strip on a VDD landing strip, which also
# shorts the nets, the strips of
# one VSS landing removed, the M1 to M2 vias under the VDD strap nearest the west
# edge removed, which leaves the rails there ending 5.4 um from a via, an M7 piece
# with no via, VDD straps every 1 um across the core between the first two pad
# rows, which take M7 tracks over the limit, and the V6 cuts removed where the
# shortest VDD end strap crosses M6 straps of its net.
# Usage: SOURCE_DATABASE=in.odb TARGET_DATABASE=out.odb openroad -exit grid_faults.tcl
read_db $::env(SOURCE_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m7 [$tech findLayer M7]

# PAIR OFF ITS CHANNEL CENTRE
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string first "rate_banks\[0\].rate_bank/g_pair\[0\]" [string map {\\ {}} [$inst getName]]] == 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 5 * $dbu}] $y
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] 5 um east"
  }
}

# LANDINGS
# Landing strips are the M7 shapes exactly one pad high.
proc landing_strips {name} {
  global block m7 dbu
  set strips {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m7 && [$sbox getDY] == 8 * $dbu} {
        lappend strips $sbox
      }
    }
  }
  return $strips
}
set vdd_strip [lindex [landing_strips VDD] 0]
set foreign [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $foreign $m7 [$vdd_strip xMin] [$vdd_strip yMin] [$vdd_strip xMax] [expr {[$vdd_strip yMin] + 2 * $dbu}] STRIPE
puts "VSS strip inside the VDD landing at [expr {[$vdd_strip xMin] / double($dbu)}] [expr {[$vdd_strip yMin] / double($dbu)}]"

# A landing in the middle band, away from the macro channels.
set vss_strips [landing_strips VSS]
foreach strip $vss_strips {
  if {[$strip yMin] > 60 * $dbu && [$strip yMin] < 120 * $dbu} {
    set first_x [$strip xMin]
    set first_y [$strip yMin]
    break
  }
}
set removed 0
foreach strip $vss_strips {
  if {[$strip yMin] == $first_y && abs([$strip xMin] - $first_x) < 9 * $dbu} {
    odb::dbSBox_destroy $strip
    incr removed
  }
}
puts "removed $removed strips of the VSS landing at [expr {$first_x / double($dbu)}] [expr {$first_y / double($dbu)}]"

# RAIL ENDS
set west_strap {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $m7 && (![llength $west_strap] || [$sbox xMin] < [lindex $west_strap 0])} {
      set west_strap [list [$sbox xMin] [$sbox xMax]]
    }
  }
}
set doomed {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M1"
        && [$sbox xMin] >= [lindex $west_strap 0] && [$sbox xMax] <= [lindex $west_strap 1]} {
      lappend doomed $sbox
    }
  }
}
foreach sbox $doomed {
  odb::dbSBox_destroy $sbox
}
puts "removed [llength $doomed] M1 to M2 vias under the VDD strap at [expr {[lindex $west_strap 0] / double($dbu)}]"

# END STRAP WITHOUT AN M6 JOIN
set end_width [expr {round(0.288 * $dbu)}]
set shortest {}
set m6_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      continue
    }
    set layer [[$sbox getTechLayer] getName]
    if {$layer eq "M7" && [$sbox getDX] == $end_width && (![llength $shortest] || [$sbox getDY] < [lindex $shortest 4])} {
      set shortest [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getDY]]
    } elseif {$layer eq "M6" && [$sbox getDX] > 2 * $dbu} {
      lappend m6_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
lassign $shortest ex0 ey0 ex1 ey1
set doomed {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} {
      continue
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    if {[[$via getBottomLayer] getName] ne "M6"} {
      continue
    }
    if {[$sbox xMin] >= $ex1 || [$sbox xMax] <= $ex0 || [$sbox yMin] >= $ey1 || [$sbox yMax] <= $ey0} {
      continue
    }
    foreach strap $m6_straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {[$sbox xMin] < $sx1 && [$sbox xMax] > $sx0 && [$sbox yMin] < $sy1 && [$sbox yMax] > $sy0} {
        lappend doomed $sbox
        break
      }
    }
  }
}
foreach sbox $doomed {
  odb::dbSBox_destroy $sbox
}
puts "removed [llength $doomed] V6 cuts of the VDD end strap at [expr {($ex0 + $ex1) / 2.0 / $dbu}] [expr {$ey0 / double($dbu)}]"

# PIECE WITHOUT A VIA
set x [expr {[$core xMax] - 10 * $dbu}]
set loose [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $loose $m7 $x [expr {[$core yMin] + 5 * $dbu}] [expr {$x + 544}] [expr {[$core yMin] + 15 * $dbu}] STRIPE

# STRAPS OVER THE LIMIT
set y0 [expr {[$core yMin] + 53 * $dbu}]
set y1 [expr {[$core yMin] + 70 * $dbu}]
for {set x [expr {[$core xMin] + 1 * $dbu}]} {$x < [$core xMax] - 1 * $dbu} {incr x $dbu} {
  odb::dbSBox_create $loose $m7 $x $y0 [expr {$x + 544}] $y1 STRIPE
}
write_db $::env(TARGET_DATABASE)
