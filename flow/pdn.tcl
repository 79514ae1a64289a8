source flow/setup.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M7 STRAPS
# M7 straps: 0.544 um every 7.2 um per net, joined to the M1 rails by via stacks.
# pdngen keeps only straps that it joins to something, so the stacks come with
# them and a cut below removes the stacks inside it.
# The kit's V6 rule needs 45 nm between cuts, wider than pdngen's default arrays.
define_pdn_grid -name rails -voltage_domains CORE -pins M7
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M7 -width 0.544 -spacing 3.056 -pitch 7.2 -offset 1.8
add_pdn_connect -grid rails -layers {M1 M7} -cut_pitch {0.078 0.078}
pdngen

# pdngen made each net's pin from its whole straps. The pins go now, because the
# later pdngen passes join M6 and M1 to pin shapes as to wires: run R13 kept them,
# and vias of the other net landed under 26 pads, which shorted VDD to VSS.
# SUPPLY PINS below draws them again from the final M7 shapes.
foreach name {VDD VSS} {
  foreach pin [[lindex [[$block findNet $name] getBTerms] 0] getBPins] {
    odb::dbBPin_destroy $pin
  }
}

# GRID GEOMETRY
set core [$block getCoreArea]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
if {[llength [$block getBlockages]] != 1} {
  error "expected the keep-out as the only placement blockage"
}
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_x0 [$keepout xMin]
set keepout_y1 [$keepout yMax]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# M7 strap boxes of a net as {x0 y0 x1 y1 sbox}.
proc m7_straps {name} {
  global block m7
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m7} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $sbox]
      }
    }
  }
  return $straps
}

# Cuts a net's M7 straps out of each region {x0 x1 y0 y1}, for straps whose centre
# lies in x0..x1, with every via and every M2 to M6 shape of the net inside a cut.
# Only rails, straps and their stacks exist here, so each shape removed belongs to
# a stack of a cut strap.
proc cut_straps {name regions} {
  global block m7
  set net [$block findNet $name]
  set cut_boxes {}
  foreach region $regions {
    lassign $region x0 x1 y0 y1
    foreach strap [m7_straps $name] {
      lassign $strap sx0 sy0 sx1 sy1 sbox
      set centre [expr {($sx0 + $sx1) / 2}]
      if {$centre < $x0 || $centre > $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
        continue
      }
      set swire [$sbox getSWire]
      odb::dbSBox_destroy $sbox
      if {$y0 > $sy0} {
        odb::dbSBox_create $swire $m7 $sx0 $sy0 $sx1 $y0 STRIPE
      }
      if {$y1 < $sy1} {
        odb::dbSBox_create $swire $m7 $sx0 $y1 $sx1 $sy1 STRIPE
      }
      lappend cut_boxes [list $sx0 [expr {max($sy0, $y0)}] $sx1 [expr {min($sy1, $y1)}]]
    }
  }
  set doomed {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {M1 M7}} {
        continue
      }
      foreach box $cut_boxes {
        lassign $box bx0 by0 bx1 by1
        if {[$sbox xMin] < $bx1 && [$sbox xMax] > $bx0 && [$sbox yMin] < $by1 && [$sbox yMax] > $by0} {
          lappend doomed $sbox
          break
        }
      }
    }
  }
  foreach sbox $doomed {
    odb::dbSBox_destroy $sbox
  }
  return "[llength $cut_boxes] pieces, [llength $doomed] stack shapes"
}

# Is any M7 shape of either net on the strap lattice place x within y0..y1?
proc lattice_taken {x y0 y1} {
  global strap_half_width
  foreach name {VDD VSS} {
    foreach strap [m7_straps $name] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 + $strap_half_width == $x && $sy0 < $y1 && $sy1 > $y0} {
        return $name
      }
    }
  }
  return ""
}

set strap_half_width [dbu 0.272]
set strap_step [dbu 3.6]
set strip_pitch [dbu 0.72]
set wide_spacing [dbu 0.072]
# The strap lattice: the centre of the longest VDD strap, then every 3.6 um.
set reference_x [lindex [lsort -integer -decreasing -index 0 [lmap strap [m7_straps VDD] {
  list [expr {[lindex $strap 3] - [lindex $strap 1]}] [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
}]] 0 1]

# M7 IN THE MIDDLE BAND
# Between the macro rows the straps of each net run at twice the pitch, which
# pays for the landings' M7 tracks where the current is lowest. Every second
# strap pair leaves the band; its pieces over the macro bands stay.
set middle_y0 [expr {[$core yMin] + [dbu 44.0]}]
set middle_y1 [expr {[$core yMax] - [dbu 44.0]}]
foreach name {VDD VSS} {
  set regions {}
  foreach strap [m7_straps $name] {
    lassign $strap sx0 sy0 sx1 sy1
    set centre [expr {($sx0 + $sx1) / 2}]
    set index [expr {round(($centre - $reference_x) / double($strap_step))}]
    if {($index / 2) % 2 == 1} {
      lappend regions [list [expr {$centre - 1}] [expr {$centre + 1}] $middle_y0 $middle_y1]
    }
  }
  puts "M7 straps of $name left out of the middle band: [cut_straps $name $regions]"
}

# PAD LANDINGS
# Each pad lands on its own net only. The other net's straps under it or within
# the wide-wire spacing of it stop at that spacing, below and above the pad.
# That would leave the other net's rails under the pad with their nearest stacks
# 14 um or more apart, so a flank strap of the other net, as high as the cut, stands
# on the first free lattice place beyond the spacing on each side.
source flow/bumps.tcl
set pad_half [dbu [expr {$bump_size / 2}]]
set pads [bump_pads [microns [$core xMin]] [microns [$core yMin]] [microns $keepout_x0] [microns $keepout_y1]]
set reach [expr {$pad_half - $strap_half_width}]
set clear_reach [expr {$pad_half + $wide_spacing + $strap_half_width}]
foreach pad $pads {
  lassign $pad name column row x y
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set x [dbu $x]
  set y [dbu $y]
  set y0 [expr {$y - $pad_half - $wide_spacing}]
  set y1 [expr {$y + $pad_half + $wide_spacing}]
  lappend pad_cuts($other) [list [expr {$x - $clear_reach + 1}] [expr {$x + $clear_reach - 1}] $y0 $y1]
}
foreach name {VDD VSS} {
  puts "M7 straps of $name cut at landings of the other net: [cut_straps $name $pad_cuts($name)]"
}
set flanks 0
foreach pad $pads {
  lassign $pad name column row x y
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set x [dbu $x]
  set y [dbu $y]
  set y0 [expr {$y - $pad_half - $wide_spacing}]
  set y1 [expr {$y + $pad_half + $wide_spacing}]
  set swire [odb::dbSWire_create [$block findNet $other] ROUTED]
  foreach side {-1 1} {
    if {$side > 0} {
      set step [expr {int(floor(($x + $clear_reach - 1 - $reference_x) / double($strip_pitch))) + 1}]
    } else {
      set step [expr {int(ceil(($x - $clear_reach + 1 - $reference_x) / double($strip_pitch))) - 1}]
    }
    set place [expr {$reference_x + $step * $strip_pitch}]
    while {[set owner [lattice_taken $place $y0 $y1]] eq $name} {
      incr place [expr {$side * $strip_pitch}]
    }
    if {$owner eq ""} {
      odb::dbSBox_create $swire $m7 [expr {$place - $strap_half_width}] $y0 [expr {$place + $strap_half_width}] $y1 STRIPE
      incr flanks
    }
  }
}
puts "flank straps: $flanks"

# END STRAPS
# A rail that stops at a macro halo or at the core edge is fed from one side, and
# the strongest loads sit at such ends: the macro clock buffers at the clock pins
# in the channels, and the port buffers at the east and west edges. In run R14 the
# worst drop of each net lay at a macro clock buffer 6.3 um along a channel rail
# from its only stack. A rail end more than 3.6 um from a stack of its net, the
# farthest that a point of an inner rail lies from one, therefore gets a strap of
# that net on the free lattice place nearest the end, as high as the rails that
# need it. End straps are 0.288 um wide, two thirds of a regular strap's tracks,
# so that straps and landings stay within 25% of M7.
set end_reach [dbu 3.6]
set end_half_width [dbu 0.144]
set rail_pitch [dbu 0.27]
# An end strap runs half a rail pitch past its outer rails. The other net's shapes
# and pads keep the wide-wire spacing beyond that, and so do the other net's end
# straps, which run as far past theirs.
set end_window [expr {$rail_pitch / 2 + $wide_spacing}]
set claim_window [expr {$rail_pitch + $wide_spacing}]
set pad_zones {}
foreach pad $pads {
  lassign $pad name column row x y
  set x [dbu $x]
  set y [dbu $y]
  lappend pad_zones [list [expr {$x - $clear_reach}] [expr {$x + $clear_reach}] \
    [expr {$y - $pad_half - $wide_spacing}] [expr {$y + $pad_half + $wide_spacing}]]
}

# The other net's M7 shapes by lattice place. A net's own shapes may touch its end
# straps. End straps stop where the net's regular straps stop.
array set m7_at {}
foreach name {VDD VSS} {
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set strap_low($name) [$core yMax]
  set strap_high($name) [$core yMin]
  foreach strap [m7_straps $other] {
    lassign $strap sx0 sy0 sx1 sy1
    lappend m7_at($name,[expr {$sx0 + $strap_half_width}]) [list $sy0 $sy1]
  }
  foreach strap [m7_straps $name] {
    set strap_low($name) [expr {min($strap_low($name), [lindex $strap 1])}]
    set strap_high($name) [expr {max($strap_high($name), [lindex $strap 3])}]
  }
}

# Is the lattice place x free for an end strap of net name over y0..y1?
proc end_place_free {name x y0 y1} {
  global end_window claim_window pad_zones end_claims m7_at
  set low [expr {$y0 - $end_window}]
  set high [expr {$y1 + $end_window}]
  if {[info exists m7_at($name,$x)]} {
    foreach span $m7_at($name,$x) {
      if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
        return 0
      }
    }
  }
  foreach zone $pad_zones {
    lassign $zone zx0 zx1 zy0 zy1
    if {$x > $zx0 && $x < $zx1 && $low < $zy1 && $high > $zy0} {
      return 0
    }
  }
  set low [expr {$y0 - $claim_window}]
  set high [expr {$y1 + $claim_window}]
  if {[info exists end_claims($x)]} {
    foreach claim $end_claims($x) {
      lassign $claim owner cy0 cy1
      if {$owner ne $name && $low < $cy1 && $high > $cy0} {
        return 0
      }
    }
  }
  return 1
}

array set end_claims {}
foreach name {VDD VSS} {
  set straps [m7_straps $name]
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M1"} {
        continue
      }
      set x0 [$sbox xMin]
      set x1 [$sbox xMax]
      set y0 [$sbox yMin]
      set y1 [$sbox yMax]
      set stacks {}
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
          lappend stacks [expr {$sx0 + $strap_half_width}]
        }
      }
      foreach side {-1 1} {
        set end [expr {$side < 0 ? $x0 : $x1}]
        set nearest [expr {$side < 0 ? $x1 : $x0}]
        foreach stack $stacks {
          if {abs($stack - $end) < abs($nearest - $end)} {
            set nearest $stack
          }
        }
        if {abs($nearest - $end) <= $end_reach} {
          continue
        }
        # Step in from the end until a free place, never past the nearest stack.
        set inner_end [expr {$end - $side * $end_half_width}]
        set step [expr {$side < 0 ? ceil(($inner_end - $reference_x) / double($strip_pitch)) : floor(($inner_end - $reference_x) / double($strip_pitch))}]
        set place [expr {$reference_x + int($step) * $strip_pitch}]
        while {($place - $nearest) * $side > 0 && ![end_place_free $name $place $y0 $y1]} {
          incr place [expr {-$side * $strip_pitch}]
        }
        if {($place - $nearest) * $side > 0} {
          lappend end_claims($place) [list $name $y0 $y1]
          lappend stacks $place
        }
      }
    }
  }
}

# Claims of a net at one place merge over neighbouring rails of that net. Where an
# M7 strap of the net on that place touches the span, that strap is lengthened
# instead: in run R15 two VSS end straps stood on a flank that ended at their
# rail's centre line, spanned that one rail and joined no M6 strap of their own.
set end_straps(VDD) 0
set end_straps(VSS) 0
set lengthened(VDD) 0
set lengthened(VSS) 0
foreach place [lsort -integer [array names end_claims]] {
  foreach name {VDD VSS} {
    set spans [lsort -integer -index 0 [lmap claim [lsearch -all -inline -index 0 $end_claims($place) $name] {lrange $claim 1 2}]]
    if {![llength $spans]} {
      continue
    }
    set swire {}
    lassign [lindex $spans 0] from to
    foreach span [concat [lrange $spans 1 end] [list {}]] {
      if {[llength $span] && [lindex $span 0] - $to <= 2 * $rail_pitch} {
        set to [expr {max($to, [lindex $span 1])}]
        continue
      }
      set strap_y0 [expr {max($strap_low($name), $from - $rail_pitch / 2)}]
      set strap_y1 [expr {min($strap_high($name), $to + $rail_pitch / 2)}]
      set touched {}
      foreach strap [m7_straps $name] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 + $strap_half_width == $place && $sy0 <= $strap_y1 && $sy1 >= $strap_y0} {
          set touched $strap
          break
        }
      }
      if {[llength $touched]} {
        lassign $touched sx0 sy0 sx1 sy1 sbox
        set owner [$sbox getSWire]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $owner $m7 $sx0 [expr {min($sy0, $strap_y0)}] $sx1 [expr {max($sy1, $strap_y1)}] STRIPE
        incr lengthened($name)
      } else {
        if {$swire eq ""} {
          set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
        }
        odb::dbSBox_create $swire $m7 [expr {$place - $end_half_width}] $strap_y0 \
          [expr {$place + $end_half_width}] $strap_y1 STRIPE
        incr end_straps($name)
      }
      if {[llength $span]} {
        lassign $span from to
      }
    }
  }
}
puts "end straps: VDD $end_straps(VDD) VSS $end_straps(VSS); flanks lengthened: VDD $lengthened(VDD) VSS $lengthened(VSS)"

# M1 TO M7 STACKS OF THE FLANKS AND END STRAPS
# pdngen adds stacks where a rail crosses a flank or an end strap of its net; the
# crossings of the regular straps keep the stacks they have.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name stacks -existing
add_pdn_connect -grid stacks -layers {M1 M7} -cut_pitch {0.078 0.078}
pdngen

# The pad's net fills the square with 0.544 um strips on the 0.72 um strap
# lattice, since M7 may be no wider than 0.64 um. The strips join the net's
# straps that they cover and, through the M6 to M7 vias below, its M6 straps. They
# are drawn after the stacks, so M1 reaches a landing only through the stacks of
# the regular straps. Signals are kept off M7 over the pad.
set m7_obstructed 0
foreach pad $pads {
  lassign $pad name column row x y
  set x [dbu $x]
  set y [dbu $y]
  set y0 [expr {$y - $pad_half}]
  set y1 [expr {$y + $pad_half}]
  set own [m7_straps $name]
  set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
  set first [expr {$reference_x + int(ceil(($x - $reach - $reference_x) / double($strip_pitch))) * $strip_pitch}]
  for {set strip $first} {$strip <= $x + $reach} {incr strip $strip_pitch} {
    set covered 0
    foreach strap $own {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 + $strap_half_width == $strip && $sy0 <= $y0 && $sy1 >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      odb::dbSBox_create $swire $m7 [expr {$strip - $strap_half_width}] $y0 [expr {$strip + $strap_half_width}] $y1 STRIPE
    }
  }
  odb::dbObstruction_create $block $m7 [expr {$x - $pad_half}] $y0 [expr {$x + $pad_half}] $y1
  incr m7_obstructed
}
puts "pad landings: [llength $pads], M7 signal obstructions: $m7_obstructed"

# M6 STRAPS
# pdngen cannot stack M1 to M7 through an M6 strap, and trims M6 straps that a later
# pass adds, so the straps are drawn here and joined to M7 below. Each strap is
# centred on a rail of its own net, so the stacks of the rails on either side stay
# 99 nm clear of it. Straps are 0.288 um wide and stop at the keep-out. Over the
# macro rows, which draw over half the current, each net has a strap every
# 3.24 um, elsewhere every 4.32 um.
set strap_half_width [dbu 0.144]
set rail_pitch [dbu 0.27]
set dense_pitch [dbu 3.24]
set sparse_pitch [dbu 4.32]
set macro_bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_bands [list [$box yMin] [$box yMax]]
  }
}

proc rail_net_at {y} {
  global block
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M1" && [$sbox yMin] <= $y && [$sbox yMax] >= $y} {
          return $name
        }
      }
    }
  }
  return ""
}

proc over_macro_band {y} {
  global macro_bands
  foreach band $macro_bands {
    if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
      return 1
    }
  }
  return 0
}

# A VDD strap on the fifth rail and a VSS strap on the twelfth make a pair; pairs
# step by 3.24 or 4.32 um, both whole multiples of two rails, so each strap stays
# on a rail of its net and the two nets never come closer than 1.35 um.
set pair_offset(VDD) [expr {5 * $rail_pitch}]
set pair_offset(VSS) [expr {12 * $rail_pitch}]
foreach name {VDD VSS} {
  set m6_swire($name) [odb::dbSWire_create [$block findNet $name] ROUTED]
  set count($name) 0
}
set base [$core yMin]
while {$base + $pair_offset(VSS) + $strap_half_width < [$core yMax]} {
  foreach name {VDD VSS} {
    set y [expr {$base + $pair_offset($name)}]
    if {[rail_net_at $y] ne $name} {
      error "M6 strap of $name at y [microns $y] is not over a rail of its net"
    }
    set x1 [expr {$y - $strap_half_width < $keepout_y1 ? $keepout_x0 : [$core xMax]}]
    odb::dbSBox_create $m6_swire($name) $m6 [$core xMin] [expr {$y - $strap_half_width}] $x1 [expr {$y + $strap_half_width}] STRIPE
    incr count($name)
  }
  incr base [expr {[over_macro_band [expr {$base + $pair_offset(VDD)}]] ? $dense_pitch : $sparse_pitch}]
}
puts "M6 straps VDD $count(VDD) VSS $count(VSS)"

# MACRO GRID
# A local M5 grid over each register file picks up its M4 stripes and joins M6.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.6 -pitch 1.92 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
pdngen

# M6 TO M7
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# PIECES WITHOUT A VIA
# A strap piece over the keep-out, cut at the landing north of it, reaches no rail
# and no M6 strap, so it is removed.
foreach name {VDD VSS} {
  set tops {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "M7"} {
          lappend tops [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set removed 0
  foreach strap [m7_straps $name] {
    lassign $strap x0 y0 x1 y1 sbox
    set joined 0
    foreach top $tops {
      lassign $top vx0 vy0 vx1 vy1
      if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
        set joined 1
        break
      }
    }
    if {!$joined} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  puts "M7 pieces of $name without a via, removed: $removed"
}

# KEEP-OUT ON M7
# Signals are kept off M7 over the keep-out too, now that the straps are drawn.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_create $block [$tech findLayer M7] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# SUPPLY PINS
# Each net's pin covers its M7 shapes: straps, flanks, end straps and landing strips.
foreach name {VDD VSS} {
  set port [lindex [[$block findNet $name] getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach strap [m7_straps $name] {
    lassign $strap x0 y0 x1 y1
    odb::dbBox_create $pin $m7 $x0 $y0 $x1 $y1
  }
  $pin setPlacementStatus FIRM
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
