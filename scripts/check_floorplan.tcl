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

# BUMP MAP AND LANDINGS
# Pads are found from their M7 signal obstructions, each one pad square. The rules
# are the floorplan's: pads 28.3 um apart on a square grid, nets
# alternating as on a chessboard, every grid place over the core filled except over
# the keep-out, a pad row over each macro row, each pad on its own net only, and
# each macro pair's channel centred between a VDD and a VSS pad of the row over it.
check {bump_map pad_landings macro_channels} {
  set pad_size 8.0
  set pad_pitch 28.3
  set wide_spacing 0.072
  set x_tolerance 0.05
  set m7_shapes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
          lappend m7_shapes [list $name [microns [$sbox xMin]] [microns [$sbox yMin]] [microns [$sbox xMax]] [microns [$sbox yMax]]]
        }
      }
    }
  }

  # Each pad is marked by the M7 signal obstruction over its square; its net is the
  # net of the M7 strips one pad high inside it.
  set pads {}
  set unowned {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {abs($x1 - $x0 - $pad_size) > 0.001 || abs($y1 - $y0 - $pad_size) > 0.001} {
      continue
    }
    set owners {}
    set strip_count 0
    foreach shape $m7_shapes {
      lassign $shape name sx0 sy0 sx1 sy1
      if {$sx0 >= $x0 && $sx1 <= $x1 && abs($sy0 - $y0) < 0.001 && abs($sy1 - $y1) < 0.001} {
        incr strip_count
        if {$name ni $owners} {
          lappend owners $name
        }
      }
    }
    if {[llength $owners] != 1} {
      lappend unowned [format "pad at (%.2f, %.2f) has strips of %s" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {[llength $owners] ? $owners : "no net"}]]
      continue
    }
    lappend pads [list [lindex $owners 0] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $strip_count]
  }

  set map_faults $unowned
  if {[llength $pads] < 2} {
    lappend map_faults "[llength $pads] pads found"
  } else {
    # The grid's origin is fitted to every pad's place, so no single pad sets it.
    set first_x [tcl::mathfunc::min {*}[lmap pad $pads {lindex $pad 1}]]
    set origin_y [tcl::mathfunc::min {*}[lmap pad $pads {lindex $pad 2}]]
    set offsets [lmap pad $pads {
      set x [lindex $pad 1]
      expr {$x - round(($x - $first_x) / $pad_pitch) * $pad_pitch}
    }]
    set origin_x [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    array set at {}
    foreach pad $pads {
      lassign $pad name x y
      set column [expr {($x - $origin_x) / $pad_pitch}]
      set row [expr {($y - $origin_y) / $pad_pitch}]
      if {abs($column - round($column)) * $pad_pitch > $x_tolerance || abs($row - round($row)) * $pad_pitch > 0.05} {
        lappend map_faults [format "%s pad at (%.2f, %.2f) off the %.1f um grid" $name $x $y $pad_pitch]
        continue
      }
      set at([expr {round($column)}],[expr {round($row)}]) $pad
    }
    # The origin's net sets the chessboard's phase.
    set origin_net ""
    foreach key [array names at] {
      lassign [split $key ,] column row
      set expected_parity [expr {($column + $row) % 2}]
      set name [lindex $at($key) 0]
      if {$origin_net eq ""} {
        set origin_net [expr {$expected_parity ? ($name eq "VDD" ? "VSS" : "VDD") : $name}]
      }
      set expected_net [expr {$expected_parity ? ($origin_net eq "VDD" ? "VSS" : "VDD") : $origin_net}]
      if {$name ne $expected_net} {
        lappend map_faults "$name pad at column $column row $row breaks the chessboard"
      }
      set x [lindex $at($key) 1]
      set y [lindex $at($key) 2]
      if {$x + $pad_size / 2 > $keepout_x0 && $y - $pad_size / 2 < $keepout_y1} {
        lappend map_faults [format "pad at (%.2f, %.2f) over the keep-out" $x $y]
      }
    }
    # Every grid place whose pad lies on the core and off the keep-out holds a pad.
    for {set column [expr {-int(($origin_x - $core_x0) / $pad_pitch)}]} {$origin_x + $column * $pad_pitch + $pad_size / 2 <= $core_x1} {incr column} {
      for {set row [expr {-int(($origin_y - $core_y0) / $pad_pitch)}]} {$origin_y + $row * $pad_pitch + $pad_size / 2 <= $core_y1} {incr row} {
        set x [expr {$origin_x + $column * $pad_pitch}]
        set y [expr {$origin_y + $row * $pad_pitch}]
        if {$x - $pad_size / 2 < $core_x0 || $y - $pad_size / 2 < $core_y0} {
          continue
        }
        if {$x + $pad_size / 2 > $keepout_x0 && $y - $pad_size / 2 < $keepout_y1} {
          continue
        }
        if {![info exists at($column,$row)]} {
          lappend map_faults [format "no pad at (%.2f, %.2f)" $x $y]
        }
      }
    }
    # A pad row over each macro row.
    set macro_rows {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set band [list [microns [$box yMin]] [microns [$box yMax]]]
        if {$band ni $macro_rows} {
          lappend macro_rows $band
        }
      }
    }
    foreach band $macro_rows {
      lassign $band band_y0 band_y1
      set covered 0
      foreach pad $pads {
        set y [lindex $pad 2]
        if {$y - $pad_size / 2 >= $band_y0 - 0.01 && $y + $pad_size / 2 <= $band_y1 + 0.01} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend map_faults [format "no pad row over the macro row at y %.2f" $band_y0]
      }
    }
  }
  set counts [lmap name {VDD VSS} {llength [lsearch -all -index 0 $pads $name]}]
  set share_area [expr {2 * $pad_pitch * $pad_pitch}]
  result bump_map [expr {![llength $map_faults]}] \
    [format "%d VDD and %d VSS pads, one pad of a net per %.1f um2 of the grid, %d faults %s" \
      {*}$counts $share_area [llength $map_faults] [lrange $map_faults 0 3]]

  # Own net only under each pad (design review B-8), and a full landing of its net.
  set landing_faults {}
  foreach pad $pads {
    lassign $pad name x y strip_count
    set px0 [expr {$x - $pad_size / 2 - $wide_spacing}]
    set px1 [expr {$x + $pad_size / 2 + $wide_spacing}]
    set py0 [expr {$y - $pad_size / 2 - $wide_spacing}]
    set py1 [expr {$y + $pad_size / 2 + $wide_spacing}]
    set own_strips 0
    foreach shape $m7_shapes {
      lassign $shape shape_net x0 y0 x1 y1
      if {$x0 >= $px1 - 0.001 || $x1 <= $px0 + 0.001 || $y0 >= $py1 - 0.001 || $y1 <= $py0 + 0.001} {
        continue
      }
      if {$shape_net ne $name} {
        lappend landing_faults [format "%s M7 at (%.2f, %.2f) under the %s pad at (%.2f, %.2f)" $shape_net $x0 $y0 $name $x $y]
      } elseif {$x0 >= $px0 && $x1 <= $px1 && $y0 <= $y - $pad_size / 2 + 0.001 && $y1 >= $y + $pad_size / 2 - 0.001} {
        incr own_strips
      }
    }
    if {$own_strips < 10} {
      lappend landing_faults [format "%s pad at (%.2f, %.2f) has %d strips of its net" $name $x $y $own_strips]
    }
  }
  result pad_landings [expr {[llength $pads] && ![llength $landing_faults]}] \
    "[llength $pads] landings, [llength $landing_faults] faults [lrange $landing_faults 0 3]"

  # Channel centres between a VDD and a VSS pad 28.3 um apart in the row over the pair.
  set channel_faults {}
  set channels 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} {
      continue
    }
    set box [$inst getBBox]
    set band_y0 [microns [$box yMin]]
    set band_y1 [microns [$box yMax]]
    set channel_x0 [microns [$box xMax]]
    set partner ""
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[[$other getMaster] isBlock] && [$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin]
          && [microns [$other_box xMin]] > $channel_x0 && [microns [$other_box xMin]] - $channel_x0 < 15.0} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      lappend channel_faults "[$inst getName] has no partner"
      continue
    }
    incr channels
    set centre [expr {($channel_x0 + [microns [[$partner getBBox] xMin]]) / 2}]
    set centred 0
    foreach pad $pads {
      lassign $pad name x y
      if {$y - $pad_size / 2 < $band_y0 - 0.01 || $y + $pad_size / 2 > $band_y1 + 0.01 || $x > $centre} {
        continue
      }
      foreach neighbour $pads {
        lassign $neighbour neighbour_name neighbour_x neighbour_y
        if {$neighbour_name ne $name && abs($neighbour_y - $y) < 0.01 && abs($neighbour_x - $x - $pad_pitch) < 2 * $x_tolerance
            && abs(($x + $neighbour_x) / 2 - $centre) <= 0.5} {
          set centred 1
        }
      }
    }
    if {!$centred} {
      lappend channel_faults [format "channel of %s centred at %.2f, not between a VDD and a VSS pad" [$inst getName] $centre]
    }
  }
  result macro_channels [expr {$channels == 6 && ![llength $channel_faults]}] \
    "$channels channels, [llength $channel_faults] faults [lrange $channel_faults 0 2]"
}

# SUPPLY SHORTS
# No shape of VDD touches one of VSS on M1 to M7, wires and via pads alike. Run
# R13's grid had VSS vias under VDD landings, which only the layout trace showed.
check {supply_shorts} {
  set shorts {}
  set shapes 0
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes {}
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
              set via [$sbox getTechVia]
            }
            lassign [$sbox getViaXY] via_x via_y
            foreach via_box [$via getBoxes] {
              if {[[$via_box getTechLayer] getName] eq $layer} {
                lappend boxes [list $name [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                  [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
              }
            }
          } elseif {[[$sbox getTechLayer] getName] eq $layer} {
            lappend boxes [list $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
    incr shapes [llength $boxes]
    # Shapes go into 5 um tiles, and only a tile's VDD and VSS shapes are compared:
    # a sweep along the rows met every row-long M1 rail against every later shape,
    # and took 9 minutes on a routed database.
    set tile [expr {5 * $dbu}]
    array unset supply_tiles
    foreach box $boxes {
      lassign $box net x0 y0 x1 y1
      for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
          lappend supply_tiles($tx,$ty,$net) $box
        }
      }
    }
    array unset short_places
    foreach key [array names supply_tiles *,VDD] {
      set other [regsub {VDD$} $key VSS]
      if {![info exists supply_tiles($other)]} {
        continue
      }
      foreach box_a $supply_tiles($key) {
        lassign $box_a net_a ax0 ay0 ax1 ay1
        foreach box_b $supply_tiles($other) {
          lassign $box_b net_b bx0 by0 bx1 by1
          if {$bx0 <= $ax1 && $bx1 >= $ax0 && $by0 <= $ay1 && $by1 >= $ay0} {
            set place [format "%s at (%.3f, %.3f)" $layer [microns [expr {max($ax0, $bx0)}]] \
              [microns [expr {max($ay0, $by0)}]]]
            set short_places($place) 1
          }
        }
      }
    }
    lappend shorts {*}[lsort [array names short_places]]
  }
  result supply_shorts [expr {$shapes > 0 && ![llength $shorts]}] \
    "[llength $shorts] places where VDD touches VSS among $shapes shapes [lrange $shorts 0 3]"
}

# GRID STACKS
# Every M1 rail piece has a via to its net above it, and every M7 piece of a strap
# has a via to M6 or below, so no piece of the grid hangs from one end. Each end of
# a rail piece lies within 3.6 um of one of its vias, as every point of an inner
# rail does.
check {grid_stacks rail_ends} {
  set stack_faults {}
  set end_faults {}
  set end_reach 3.6
  set pieces 0
  foreach name {VDD VSS} {
    set via_points {}
    set m1 {}
    set m7 {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          lappend via_points [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        } elseif {[[$sbox getTechLayer] getName] eq "M1"} {
          lappend m1 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
          lappend m7 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    array unset below_m1
    array unset above_m7
    foreach via $via_points {
      lassign $via bottom top x0 y0 x1 y1
      if {$bottom eq "M1"} {
        lappend below_m1([expr {($y0 + $y1) / 2}]) [list $x0 $x1]
      }
      if {$top eq "M7"} {
        lappend above_m7([expr {($x0 + $x1) / 2}]) [list $y0 $y1]
      }
    }
    foreach rail $m1 {
      lassign $rail x0 y0 x1 y1
      incr pieces
      set found 0
      foreach key [array names below_m1] {
        if {$key < $y0 || $key > $y1} {
          continue
        }
        foreach span $below_m1($key) {
          if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
      if {!$found} {
        lappend stack_faults [format "%s M1 rail at (%.2f..%.2f, %.2f) has no via" $name [microns $x0] [microns $x1] [microns $y0]]
        continue
      }
      set centres {}
      foreach key [array names below_m1] {
        if {$key < $y0 || $key > $y1} {
          continue
        }
        foreach span $below_m1($key) {
          if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            lappend centres [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
          }
        }
      }
      set west [microns [expr {[tcl::mathfunc::min {*}$centres] - $x0}]]
      set east [microns [expr {$x1 - [tcl::mathfunc::max {*}$centres]}]]
      if {max($west, $east) > $end_reach + 0.001} {
        lappend end_faults [format "%s M1 rail at (%.2f..%.2f, %.2f) ends %.2f um from its nearest via" \
          $name [microns $x0] [microns $x1] [microns $y0] [expr {max($west, $east)}]]
      }
    }
    foreach strap $m7 {
      lassign $strap x0 y0 x1 y1
      incr pieces
      set found 0
      foreach key [array names above_m7] {
        if {$key < $x0 || $key > $x1} {
          continue
        }
        foreach span $above_m7($key) {
          if {[lindex $span 0] < $y1 && [lindex $span 1] > $y0} {
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
      if {!$found} {
        lappend stack_faults [format "%s M7 at (%.2f, %.2f..%.2f) has no via" $name [microns $x0] [microns $y0] [microns $y1]]
      }
    }
  }
  result grid_stacks [expr {$pieces && ![llength $stack_faults]}] \
    "$pieces rail and strap pieces, [llength $stack_faults] without a via [lrange $stack_faults 0 3]"
  result rail_ends [expr {$pieces && ![llength $end_faults]}] \
    "[llength $end_faults] rail ends more than $end_reach um from a via of their net [lrange $end_faults 0 3]"
}

# END STRAPS
# An end strap is an M7 supply piece 0.288 um wide. It joins an M6 strap of its net
# where the two overlap over a V6 cut; a stack's M6 pad is under a micron long and
# does not count as a strap.
check {end_strap_joins} {
  set join_faults {}
  set ends_seen 0
  set end_width [expr {round(0.288 * $dbu)}]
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
          lappend m6_straps $box
        }
      }
    }
    foreach end $ends {
      incr ends_seen
      lassign $end ex0 ey0 ex1 ey1
      set joined 0
      foreach strap $m6_straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $ex1 || $sx1 <= $ex0 || $sy0 >= $ey1 || $sy1 <= $ey0} {
          continue
        }
        set cx0 [expr {max($ex0, $sx0)}]
        set cy0 [expr {max($ey0, $sy0)}]
        set cx1 [expr {min($ex1, $sx1)}]
        set cy1 [expr {min($ey1, $sy1)}]
        foreach cut $v6_cuts {
          lassign $cut vx0 vy0 vx1 vy1
          if {$vx0 < $cx1 && $vx1 > $cx0 && $vy0 < $cy1 && $vy1 > $cy0} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {!$joined} {
        lappend join_faults [format "%s end strap at (%.3f, %.3f..%.3f)" $name \
          [microns [expr {($ex0 + $ex1) / 2}]] [microns $ey0] [microns $ey1]]
      }
    }
  }
  result end_strap_joins [expr {$ends_seen && ![llength $join_faults]}] \
    "$ends_seen end straps, [llength $join_faults] without a V6 join to an M6 strap of their net [lrange $join_faults 0 3]"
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
# Straps and pad landings together, as the share of M6 and M7 track length over
# the core less the keep-out, at most 25% on each layer. A track is taken where its
# centre line lies within a supply shape or within the wide-wire spacing of it.
# Via stack pads under the straps are left out, since the straps cover them. The
# worst single cut across the layer is reported beside the share.
check {straps_M6 straps_M7} {
  proc merged_length {intervals} {
    set length 0.0
    set end -1e9
    foreach interval [lsort -real -index 0 $intervals] {
      lassign $interval from to
      if {$from > $end} {
        set length [expr {$length + $to - $from}]
        set end $to
      } elseif {$to > $end} {
        set length [expr {$length + $to - $end}]
        set end $to
      }
    }
    return $length
  }

  proc covers {intervals position} {
    foreach interval $intervals {
      if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
        return 1
      }
    }
    return 0
  }

  proc strap_share {layer_name} {
    global block core_x0 core_y0 core_x1 core_y1 keepout_x0 keepout_y1
    set spacing 0.072
    set half_wire 0.016
    set pitch 0.064
    set reach [expr {$spacing + $half_wire}]
    set horizontal [expr {$layer_name eq "M6"}]
    # Tracks run along "along" and sit at positions across "across".
    if {$horizontal} {
      lassign [list $core_y0 $core_y1 $core_x0 $core_x1] across_low across_high along_low along_high
    } else {
      lassign [list $core_x0 $core_x1 $core_y0 $core_y1] across_low across_high along_low along_high
    }
    set tracks [expr {int(floor(($across_high - $across_low) / $pitch))}]
    array set taken {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
            continue
          }
          set x0 [microns [$sbox xMin]]
          set y0 [microns [$sbox yMin]]
          set x1 [microns [$sbox xMax]]
          set y1 [microns [$sbox yMax]]
          if {$horizontal} {
            lassign [list $y0 $y1 $x0 $x1] from to start end
          } else {
            lassign [list $x0 $x1 $y0 $y1] from to start end
          }
          if {$end - $start < 2.0 && $to - $from < 2.0} {
            continue
          }
          set first [expr {max(0, int(ceil(($from - $reach - $across_low) / $pitch - 0.5)))}]
          set last [expr {min($tracks - 1, int(floor(($to + $reach - $across_low) / $pitch - 0.5)))}]
          for {set track $first} {$track <= $last} {incr track} {
            lappend taken($track) [list [expr {max($along_low, $start - $spacing)}] [expr {min($along_high, $end + $spacing)}]]
          }
        }
      }
    }

    # The keep-out's part of each track counts neither as taken nor as usable.
    set usable 0.0
    set blocked 0.0
    for {set track 0} {$track < $tracks} {incr track} {
      set position [expr {$across_low + ($track + 0.5) * $pitch}]
      set in_keepout [expr {$horizontal ? $position < $keepout_y1 : $position > $keepout_x0}]
      set keepout_interval [expr {$horizontal ? [list $keepout_x0 $along_high] : [list $along_low $keepout_y1]}]
      set length [expr {$along_high - $along_low}]
      set intervals [expr {[info exists taken($track)] ? $taken($track) : {}}]
      if {$in_keepout} {
        set length [expr {$length - ([lindex $keepout_interval 1] - [lindex $keepout_interval 0])}]
        set with_keepout [merged_length [concat $intervals [list $keepout_interval]]]
        set track_blocked [expr {$with_keepout - ([lindex $keepout_interval 1] - [lindex $keepout_interval 0])}]
      } else {
        set track_blocked [merged_length $intervals]
      }
      set usable [expr {$usable + $length}]
      set blocked [expr {$blocked + $track_blocked}]
    }

    # Worst cut: the share of tracks taken across the layer, at every micron along it.
    set worst 0.0
    set worst_at 0.0
    for {set cut [expr {$along_low + 0.5}]} {$cut < $along_high} {set cut [expr {$cut + 1.0}]} {
      set count 0
      set cut_taken 0
      for {set track 0} {$track < $tracks} {incr track} {
        set position [expr {$across_low + ($track + 0.5) * $pitch}]
        if {$horizontal ? ($position < $keepout_y1 && $cut > $keepout_x0) : ($position > $keepout_x0 && $cut < $keepout_y1)} {
          continue
        }
        incr count
        if {[info exists taken($track)] && [covers $taken($track) $cut]} {
          incr cut_taken
        }
      }
      if {$count && 100.0 * $cut_taken / $count > $worst} {
        set worst [expr {100.0 * $cut_taken / $count}]
        set worst_at $cut
      }
    }
    return [list [expr {100.0 * $blocked / $usable}] $worst $worst_at]
  }
  foreach layer {M6 M7} {
    lassign [strap_share $layer] share worst worst_at
    result straps_$layer [expr {$share > 0.0 && $share <= 25.0}] \
      [format "straps and landings take %.1f%% of %s track length (at most 25%%); worst single cut %.1f%% at %.1f um" \
        $share $layer $worst $worst_at]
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
