# Usage: CHECK_DATABASE=placed_or_routed.odb openroad -exit scripts/check_floorplan.tcl
# Prints PASS or FAIL per rule and exits 1 on any failure.

if {![info exists ::env(CHECK_DATABASE)]} {
  puts "FAIL database: CHECK_DATABASE is not set"
  exit 1
}
set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set expected {}
set reported {}

proc result {name ok detail} {
  global failures reported
  lappend reported $name
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# An error inside a group fails each of its items that has not reported yet, and
# the groups after it still run.
proc check {names body} {
  global expected reported
  lappend expected {*}$names
  if {[catch {uplevel #0 $body} message]} {
    foreach name $names {
      if {$name ni $reported} {
        result $name 0 "could not run: [lindex [split $message \n] 0]"
      }
    }
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[microns [$box xMin]] < $x1 - 0.001 && [microns [$box xMax]] > $x0 + 0.001 &&
                [microns [$box yMin]] < $y1 - 0.001 && [microns [$box yMax]] > $y0 + 0.001}]
}

# OUTLINE
check {outline} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_x1 [microns [$die xMax]]
  set die_y1 [microns [$die yMax]]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_x1 [microns [$core xMax]]
  set core_y1 [microns [$core yMax]]
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]

  set aspect [expr {$core_width / $core_height}]
  result outline [expr {abs($aspect - 1.4) < 0.01}] [format "core %.3f x %.3f um, aspect %.3f (1.4)" $core_width $core_height $aspect]
}

# KEEP-OUT
# A square of a quarter of the core height in the south-east corner, out to the die edge.
check {keepout_placement_blockage keepout_routing_blockage keepout_cells keepout_rows} {
  set side [expr {$core_height / 4}]
  set keepout_x0 [expr {$core_x1 - $side}]
  set keepout_y1 [expr {$core_y0 + $side}]
  set keepout [list $keepout_x0 0 $die_x1 $keepout_y1]

  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [microns [$box xMin]] <= $keepout_x0 + 0.3 && [microns [$box yMax]] >= $keepout_y1 - 0.3
        && [microns [$box xMax]] >= $die_x1 - 0.001 && [microns [$box yMin]] <= 0.001} {
      set blocked 1
    }
  }
  result keepout_placement_blockage $blocked [format "hard blockage over %.2f..%.2f x 0..%.2f um" $keepout_x0 $die_x1 $keepout_y1]

  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [microns [$box xMin]] <= $keepout_x0 + 0.3
          && [microns [$box yMax]] >= $keepout_y1 - 0.3 && [microns [$box xMax]] >= $die_x1 - 0.001} {
        set found 1
      }
    }
    if {!$found} {
      lappend missing $layer
    }
  }
  result keepout_routing_blockage [expr {![llength $missing]}] "layers without a blockage: [expr {[llength $missing] ? $missing : {none}}]"

  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
      lappend inside [$inst getName]
    }
  }
  result keepout_cells [expr {![llength $inside]}] "[llength $inside] instances inside [lrange $inside 0 4]"

  set rows_inside 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
      incr rows_inside
    }
  }
  result keepout_rows [expr {$rows_inside == 0}] "$rows_inside rows inside"
}

# The decoder's getRect returns through int pointers, which Tcl cannot pass, so the
# patch offsets are read from the wire's stored entries instead: a patch is opcode 14
# holding the first offset, then three operands (opcode 11) holding the others.
# Any other layout stops the item.
proc wire_patches {wire} {
  set patches {}
  set entries [$wire length]
  for {set index 0} {$index < $entries} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} {
      continue
    }
    set offsets [list [$wire getData $index]]
    for {set operand 1} {$operand <= 3} {incr operand} {
      if {$index + $operand >= $entries || ([$wire getOpcode [expr {$index + $operand}]] & 0x1f) != 11} {
        error "patch at entry $index is not followed by three operands"
      }
      lappend offsets [$wire getData [expr {$index + $operand}]]
    }
    lappend patches $offsets
    incr index 3
  }
  return $patches
}

proc routed_shapes_inside {x0 y0 x1 y1} {
  global block
  set tolerance [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
  set x0 [expr {round($x0 * [$block getDbUnitsPerMicron]) + $tolerance}]
  set y0 [expr {round($y0 * [$block getDbUnitsPerMicron]) + $tolerance}]
  set x1 [expr {round($x1 * [$block getDbUnitsPerMicron]) - $tolerance}]
  set y1 [expr {round($y1 * [$block getDbUnitsPerMicron]) - $tolerance}]
  set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set via_opcodes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set term_opcodes [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]
  set decoder [odb::dbWireDecoder]
  set faults {}
  set nets 0
  set shapes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr nets
    $decoder begin $wire
    set have_point 0
    set patches {}
    set patch_index -1
    while {1} {
      set opcode [$decoder next]

      # Segments are widened by half their width on every side, which holds the
      # default end extension; an explicit extension widens them further.
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set reach $half_width
        } else {
          lassign [$decoder getPoint_ext] x y extension
          set reach [expr {max($half_width, $extension)}]
        }
        if {$have_point} {
          incr shapes
          set reach [expr {max($reach, $previous_reach)}]
          if {min($x, $previous_x) - $reach < $x1 && max($x, $previous_x) + $reach > $x0 &&
              min($y, $previous_y) - $reach < $y1 && max($y, $previous_y) + $reach > $y0} {
            lappend faults [format "%s %s wire at %.3f %.3f" [$net getName] [$layer getName] [microns $x] [microns $y]]
          }
        }
        set previous_x $x
        set previous_y $y
        set previous_reach $reach
        set have_point 1
      } elseif {$opcode in $path_opcodes} {
        set layer [$decoder getLayer]
        set rule_half_width 0
        set half_width [expr {[$layer getWidth] / 2}]
        set have_point 0
      } elseif {$opcode == $odb::dbWireDecoder_RULE} {
        set rule_half_width [expr {[[$decoder getRule] getWidth] / 2}]
        set half_width [expr {max($half_width, $rule_half_width)}]
      } elseif {$opcode in $via_opcodes} {
        if {!$have_point} {
          error "[$net getName]: via without a point"
        }
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set box [$via getBBox]
        incr shapes
        if {$previous_x + [$box xMin] < $x1 && $previous_x + [$box xMax] > $x0 &&
            $previous_y + [$box yMin] < $y1 && $previous_y + [$box yMax] > $y0} {
          lappend faults [format "%s via %s at %.3f %.3f" [$net getName] [$via getName] [microns $previous_x] [microns $previous_y]]
        }
        set layer [$decoder getLayer]
        set half_width [expr {max([$layer getWidth] / 2, $rule_half_width)}]
        set previous_reach $half_width
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        if {!$have_point} {
          error "[$net getName]: patch without a point"
        }
        if {$patch_index < 0} {
          set patches [wire_patches $wire]
        }
        incr patch_index
        if {$patch_index >= [llength $patches]} {
          error "[$net getName]: more patches decoded than stored"
        }
        lassign [lindex $patches $patch_index] left bottom right top
        incr shapes
        if {$previous_x + $left < $x1 && $previous_x + $right > $x0 &&
            $previous_y + $bottom < $y1 && $previous_y + $top > $y0} {
          lappend faults [format "%s %s patch at %.3f %.3f" [$net getName] [$layer getName] [microns $previous_x] [microns $previous_y]]
        }
      } elseif {$opcode == $odb::dbWireDecoder_END_DECODE} {
        if {$patch_index >= 0 && $patch_index != [llength $patches] - 1} {
          error "[$net getName]: [llength $patches] patches stored, [expr {$patch_index + 1}] decoded"
        }
        break
      } elseif {$opcode ni $term_opcodes} {
        error "[$net getName]: wire opcode $opcode not decoded"
      }
    }
  }
  return [list $faults $nets $shapes]
}

# The rail of the first row above runs on the keep-out's north edge, so wires are
# judged below a 54 nm band there, as the routing blockages are.
check {keepout_wires} {
  set wire_region [list $keepout_x0 0 $die_x1 [expr {$keepout_y1 - 0.054}]]

  # Special wires and vias of every net; only M7 shapes of a supply net may cross.
  set special_inside {}
  set special_shapes 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        incr special_shapes
        if {![overlaps $sbox {*}$wire_region]} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set shape "via [$via getName]"
        } else {
          set shape [[$sbox getTechLayer] getName]
          if {$supply && $shape eq "M7"} {
            continue
          }
        }
        lappend special_inside [format "%s %s special at %.3f %.3f" [$net getName] $shape [microns [$sbox xMin]] [microns [$sbox yMin]]]
      }
    }
  }

  # Routed wires, vias and patches of every net
  lassign [routed_shapes_inside {*}$wire_region] routed_inside routed_nets routed_shapes

  set wires_inside [concat $special_inside $routed_inside]
  result keepout_wires [expr {![llength $wires_inside]}] \
    [format "%d shapes other than M7 supply straps inside, of %d special shapes and %d routed shapes on %d nets %s" \
      [llength $wires_inside] $special_shapes $routed_shapes $routed_nets [lrange $wires_inside 0 4]]
}

# UTILIZATION
# Standard cells, taps and macros over the core less the keep-out's part of it;
# fillers are left out.
check {utilization} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set usable [expr {$core_width * $core_height - $side * $side}]
  set utilization [expr {100.0 * $cell_area / $usable}]
  result utilization [expr {$utilization >= 46.0 && $utilization <= 62.0}] [format "%.1f%% of %.0f um2 (46%% at the outline, at most 62%% placed)" $utilization $usable]
}

# SLVT SHARE
# Logic cells only: taps, fillers and macros are left out; at most 32%.
check {slvt_share} {
  set logic_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
  result slvt_share [expr {$logic_cells > 0 && $slvt_share <= 32.0}] [format "%d of %d cells SLVT (%.1f%%, at most 32%%)" $slvt_cells $logic_cells $slvt_share]
}

# MACROS
# Rate-bank macros flush with the north edge, tracker macros flush with the south edge,
# and in each pair the pin edges face each other across the 14 um channel.
check {macro_rows macro_pairs} {
  proc pin_edge_x {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr count
    }
    set centre [expr {$sum / $count}]
    if {abs($centre - [$box xMin]) < abs($centre - [$box xMax])} {
      return [list west [microns [$box xMin]]]
    }
    return [list east [microns [$box xMax]]]
  }

  set north 0
  set south 0
  set unpaired {}
  set macros [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] .]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[string match "*rate_bank*" $name] && abs([microns [$box yMax]] - $core_y1) < 0.1} {
      incr north
    }
    if {[string match "*gbn*" $name] && abs([microns [$box yMin]] - $core_y0) < 0.1 && [microns [$box xMax]] <= $keepout_x0} {
      incr south
    }
    lassign [pin_edge_x $inst] edge x
    set partner 0
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [pin_edge_x $other] other_edge other_x
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin]} {
        continue
      }
      if {$edge eq "east" && $other_edge eq "west" && abs($other_x - $x - 14.0) < 0.5} {
        set partner 1
      }
      if {$edge eq "west" && $other_edge eq "east" && abs($x - $other_x - 14.0) < 0.5} {
        set partner 1
      }
    }
    if {!$partner} {
      lappend unpaired "$name ([$inst getOrient], pins $edge)"
    }
  }
  result macro_rows [expr {$north == 8 && $south == 4}] "$north of 8 rate-bank macros on the north edge, $south of 4 tracker macros on the south edge west of the keep-out"
  result macro_pairs [expr {[llength $macros] == 12 && ![llength $unpaired]}] "[llength $macros] macros, without a facing partner 14 um away: [expr {[llength $unpaired] ? [lrange $unpaired 0 3] : {none}}]"
}

# PINS
# Each port's edge and layers, by its interface.
check {pin_sides} {
  set pin_faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -glob $name {
      rx_axis_* - core_clk - cfg_clk - rst_n { set rule {west {M4 M6}} }
      tx_axis_* { set rule {east {M4 M6}} }
      s_axil_* - irq { set rule {north {M5 M7}} }
      scan_* { set rule {south {M5 M7}} }
      default { set rule {none {}} }
    }
    lassign $rule edge layers
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
        set ok [expr {$layer in $layers}]
        switch $edge {
          west  { set ok [expr {$ok && $x < 1.0}] }
          east  { set ok [expr {$ok && $x > $die_x1 - 1.0 && $y > $keepout_y1}] }
          north { set ok [expr {$ok && $y > $die_y1 - 1.0}] }
          south { set ok [expr {$ok && $y < 1.0 && $x < $keepout_x0}] }
          default { set ok 0 }
        }
        if {!$ok} {
          lappend pin_faults [format "%s on %s at %.2f %.2f" $name $layer $x $y]
        }
      }
    }
    if {![llength [$bterm getBPins]]} {
      lappend pin_faults "$name has no pin"
    }
  }
  result pin_sides [expr {![llength $pin_faults]}] "[llength $pin_faults] pins off their edge or layer [lrange $pin_faults 0 3]"
}

# SCAN
check {scan_share scan_enable} {
  set flops 0
  set scan_flops 0
  set open_enable 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      incr flops
    }
    if {[string match SDF* $master]} {
      incr scan_flops
      if {[[$inst findITerm SE] getNet] eq "NULL"} {
        incr open_enable
      }
    }
  }
  set share [expr {$flops ? 100.0 * $scan_flops / $flops : 0.0}]
  result scan_share [expr {$flops > 0 && $scan_flops == $flops}] [format "%d of %d flops are scan flops (%.1f%%)" $scan_flops $flops $share]
  result scan_enable [expr {$open_enable == 0}] "$open_enable scan flops with SE open"
}

# CLOCK GATES
# The scan stage's report of the gates per unit, next to the database.
check {clock_gates} {
  set gate_report [file join [file dirname $database] reports clock_gates.txt]
  if {![file exists $gate_report]} {
    result clock_gates 0 "$gate_report does not exist"
  } else {
    set gate_text [exec cat $gate_report]
    set gate_faults [regexp -all -inline -line {^FAULT .*$} $gate_text]
    result clock_gates [expr {![llength $gate_faults] && [regexp {clock gates by unit} $gate_text]}] \
      "[llength $gate_faults] faults [join $gate_faults {; }]"
  }
}

# ROUTING LAYERS
check {stack_m7} {
  set above {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] in {V7 M8 V8 M9 V9 Pad}} {
      lappend above [$layer getName]
    }
  }
  result stack_m7 [expr {![llength $above]}] "layers above M7 in the technology: [expr {[llength $above] ? $above : {none}}]"
}

check {routing_layers} {
  set setup_file [file join [file dirname [info script]] .. flow setup.tcl]
  set routing_setting [regexp -line {^\s*set_routing_layers -signal M2-M7\M} [exec cat $setup_file]]
  result routing_layers $routing_setting "flow/setup.tcl sets signal routing to M2-M7"
}

# STRAP TRACK SHARE
# Tracks whose centre line lies within a strap or within the wide-wire spacing of it,
# across the core at five cuts, at most 25% on M6 and on M7. Via stack pads under
# the M7 straps are shorter than 2 um and are left out.
check {straps_M6 straps_M7} {
  proc strap_share {layer_name} {
    global block core_x0 core_y0 core_x1 core_y1
    set spacing 0.072
    set half_wire 0.016
    set pitch 0.064
    set horizontal [expr {$layer_name eq "M6"}]
    set worst 0.0
    foreach fraction {0.1 0.3 0.5 0.7 0.9} {
      set intervals {}
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          continue
        }
        foreach swire [$net getSWires] {
          foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
              continue
            }
            set length [expr {$horizontal ? [$sbox getDX] : [$sbox getDY]}]
            if {[microns $length] < 2.0} {
              continue
            }
            if {$horizontal} {
              set cut [expr {$core_x0 + $fraction * ($core_x1 - $core_x0)}]
              if {[microns [$sbox xMin]] > $cut || [microns [$sbox xMax]] < $cut} { continue }
              lappend intervals [list [microns [$sbox yMin]] [microns [$sbox yMax]]]
            } else {
              set cut [expr {$core_y0 + $fraction * ($core_y1 - $core_y0)}]
              if {[microns [$sbox yMin]] > $cut || [microns [$sbox yMax]] < $cut} { continue }
              lappend intervals [list [microns [$sbox xMin]] [microns [$sbox xMax]]]
            }
          }
        }
      }
      if {$horizontal} {
        set low $core_y0
        set high $core_y1
      } else {
        set low $core_x0
        set high $core_x1
      }
      set total 0
      set taken 0
      for {set track [expr {$low + $pitch / 2}]} {$track < $high} {set track [expr {$track + $pitch}]} {
        incr total
        foreach interval $intervals {
          lassign $interval from to
          if {$track > $from - $spacing - $half_wire && $track < $to + $spacing + $half_wire} {
            incr taken
            break
          }
        }
      }
      set worst [expr {max($worst, 100.0 * $taken / $total)}]
    }
    return $worst
  }
  foreach layer {M6 M7} {
    set share [strap_share $layer]
    result straps_$layer [expr {$share > 0.0 && $share <= 25.0}] [format "straps take %.1f%% of %s tracks" $share $layer]
  }
}

# COMPLETENESS
foreach name $expected {
  if {$name ni $reported} {
    result $name 0 "gave no result"
  }
}

puts [expr {$failures ? "CHECK FLOORPLAN FAIL ($failures)" : "CHECK FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
