# Usage: CHECK_DATABASE=6_final.odb TECH_LEF=asap7_tech_m7_overlap.lef ABSTRACT_LEF=rtg.lef openroad -exit scripts/check_abstract_lef.tcl
# Prints PASS or FAIL per rule and exits 1 on any failure.

set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc first {items count} {
  if {![llength $items]} {
    return none
  }
  return [join [lrange $items 0 [expr {$count - 1}]] {, }]
}

proc finish {} {
  global failures
  puts [expr {$failures ? "CHECK ABSTRACT LEF FAIL ($failures)" : "CHECK ABSTRACT LEF PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

foreach variable {CHECK_DATABASE TECH_LEF ABSTRACT_LEF} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    result inputs 0 "$variable is not set or names no file"
    finish
  }
}

# The side of a box that lies on the outline (x0 y0 x1 y1), or "none" unless exactly one.
proc side_of {box outline} {
  lassign $outline x0 y0 x1 y1
  set sides {}
  if {[$box xMin] == $x0} { lappend sides west }
  if {[$box xMax] == $x1} { lappend sides east }
  if {[$box yMax] == $y1} { lappend sides north }
  if {[$box yMin] == $y0} { lappend sides south }
  return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "none"}]
}

# A point of the region (boxes x0 y0 x1 y1) that no box covers, as "x y" in
# microns, or "" if the boxes cover it whole.
proc uncovered {boxes region dbu} {
  foreach target $region {
    lassign $target target_x0 target_y0 target_x1 target_y1
    set xs [list $target_x0 $target_x1]
    set ys [list $target_y0 $target_y1]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach x [list $x0 $x1] {
        if {$x > $target_x0 && $x < $target_x1} {
          lappend xs $x
        }
      }
      foreach y [list $y0 $y1] {
        if {$y > $target_y0 && $y < $target_y1} {
          lappend ys $y
        }
      }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set x [expr {([lindex $xs [expr {$i - 1}]] + [lindex $xs $i]) / 2.0}]
      for {set j 1} {$j < [llength $ys]} {incr j} {
        set y [expr {([lindex $ys [expr {$j - 1}]] + [lindex $ys $j]) / 2.0}]
        set covered 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          return [format "%.3f %.3f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
      }
    }
  }
  return ""
}

proc overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other other_x0 other_y0 other_x1 other_y1
  return [expr {$x0 < $other_x1 && $x1 > $other_x0 && $y0 < $other_y1 && $y1 > $other_y0}]
}

# READ BACK
# The abstract is read into a database of its own, after the M1 to M7 technology LEF.
set lef_db [odb::dbDatabase_create]
if {[catch {odb::read_lef $lef_db $::env(TECH_LEF)} message] || [$lef_db getTech] eq "NULL"} {
  result read 0 "technology LEF $::env(TECH_LEF) not read: $message"
  finish
}
set lef_tech [$lef_db getTech]
if {[catch {odb::read_lef $lef_db $::env(ABSTRACT_LEF)} lib] || $lib eq "NULL"} {
  result read 0 "$::env(ABSTRACT_LEF) not read beside the technology LEF: $lib"
  finish
}
set masters [$lib getMasters]
set ok [expr {[llength $masters] == 1 && [[lindex $masters 0] getName] eq "rtg" && [[lindex $masters 0] getType] eq "BLOCK"}]
result read $ok "[llength $masters] macros in $::env(ABSTRACT_LEF): [lmap master $masters {list [$master getName] [$master getType]}] (one BLOCK named rtg)"
if {!$ok} {
  finish
}
set master [lindex $masters 0]
set lef_dbu [$lef_tech getDbUnitsPerMicron]

# DATABASE
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {$dbu != $lef_dbu} {
  result read 0 "database has $dbu units per micron, LEF $lef_dbu"
  finish
}
set die_outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set lef_outline [list 0 0 [$master getWidth] [$master getHeight]]

# SIZE
set ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
result size $ok [format "LEF %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# PORTS, SIDES AND LAYERS
# Every signal port of the database is a LEF pin of the same direction, on the same
# side and layer, and the LEF has no other signal pin.
set missing {}
set wrong_direction {}
set wrong_side {}
set wrong_layer {}
set counts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend wrong_direction "$name [$mterm getIoType] (database [$bterm getIoType])"
  }
  set database_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set database_side [side_of $database_box $die_outline]
  set database_layer [[$database_box getTechLayer] getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
  if {![llength $shapes]} {
    lappend wrong_side "$name has no shape"
    continue
  }
  foreach shape $shapes {
    set side [side_of $shape $lef_outline]
    set layer [expr {[$shape getTechLayer] eq "NULL" ? "none" : [[$shape getTechLayer] getName]}]
    if {$side ne $database_side} {
      lappend wrong_side "$name $side (database $database_side)"
    }
    if {$layer ne $database_layer} {
      lappend wrong_layer "$name $layer (database $database_layer)"
    }
    dict incr counts "$side $layer"
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && [$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend extra [$mterm getName]
  }
}
set signal_pins [llength [lmap mterm [$master getMTerms] {if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm}]]
result ports [expr {![llength $missing] && ![llength $extra] && ![llength $wrong_direction]}] \
  "$signal_pins signal pins; [llength $missing] ports missing: [first $missing 3]; [llength $extra] not ports: [first $extra 3]; [llength $wrong_direction] of another direction: [first $wrong_direction 3]"
result sides [expr {![llength $wrong_side]}] \
  "[llength $wrong_side] shapes on another side: [first $wrong_side 3]"
result layers [expr {![llength $wrong_layer]}] \
  "[llength $wrong_layer] shapes on another layer: [first $wrong_layer 3]"
puts "pins by side and layer: [lsort [lmap {key count} $counts {list {*}$key $count}]]"

# SUPPLY PINS
# VDD and VSS: shapes on the top routing layer only, each within a strap of its net.
set top_layer [$lef_tech findRoutingLayer [$lef_tech getRoutingLayerCount]]
set supply_faults {}
set supply_counts {}
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    lappend supply_faults "$net is not a $type pin"
    continue
  }
  set straps {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq [$top_layer getName]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      incr shapes
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne [$top_layer getName]} {
        lappend supply_faults "$net shape at ([$shape xMin], [$shape yMin]) is not on [$top_layer getName]"
        continue
      }
      set inside 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend supply_faults "$net shape at ([$shape xMin], [$shape yMin]) lies on no strap of $net"
      }
    }
  }
  if {!$shapes} {
    lappend supply_faults "$net has no shape"
  }
  lappend supply_counts "$net $shapes"
}
result supply [expr {![llength $supply_faults]}] \
  "shapes: [join $supply_counts {, }]; faults: [first $supply_faults 3]"

# KEEP-OUT
# The corner that the abstract leaves open: the database's routing blockage on the
# die's south-east corner, one box on every routing layer below the top one.
set open_layers {}
foreach layer [$lef_tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$top_layer getRoutingLevel]} {
    lappend open_layers [$layer getName]
  }
}
set corner_layers {}
set corner_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  if {$name in $open_layers && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    lappend corner_layers $name
    lappend corner_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set corner_boxes [lsort -unique $corner_boxes]
set ok [expr {[lsort $corner_layers] eq [lsort $open_layers] && [llength $corner_boxes] == 1}]
if {!$ok} {
  result keepout 0 "routing blockages on the die's south-east corner: [lsort $corner_layers] in\
    [llength $corner_boxes] boxes, expected one box on each of $open_layers"
  finish
}
set keepout [lindex $corner_boxes 0]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
result keepout 1 [format "%s open over x %.3f to %.3f, y %.3f to %.3f um" [join $open_layers { }] \
  [expr {$keepout_x0 / double($dbu)}] [expr {$keepout_x1 / double($dbu)}] \
  [expr {$keepout_y0 / double($dbu)}] [expr {$keepout_y1 / double($dbu)}]]

# Outline less the keep-out, as up to four boxes.
lassign $lef_outline outline_x0 outline_y0 outline_x1 outline_y1
set outside_keepout {}
if {$keepout_x0 > $outline_x0} {
  lappend outside_keepout [list $outline_x0 $outline_y0 $keepout_x0 $outline_y1]
}
if {$keepout_x1 < $outline_x1} {
  lappend outside_keepout [list $keepout_x1 $outline_y0 $outline_x1 $outline_y1]
}
if {$keepout_y0 > $outline_y0} {
  lappend outside_keepout [list $keepout_x0 $outline_y0 $keepout_x1 $keepout_y0]
}
if {$keepout_y1 < $outline_y1} {
  lappend outside_keepout [list $keepout_x0 $keepout_y1 $keepout_x1 $outline_y1]
}

# OBSTRUCTIONS
# Every obstruction statement of the file must be read back: odb drops a shape on a
# layer that the technology LEF does not define, and every shape after it, with no
# more than a warning.
set abstract_file [open $::env(ABSTRACT_LEF) r]
set abstract_text [read $abstract_file]
close $abstract_file
set file_shapes 0
set file_layers {}
set obstruction_start [string first "\n  OBS\n" $abstract_text]
set obstruction_end [string first "\n  END\n" $abstract_text [expr {$obstruction_start + 1}]]
if {$obstruction_start >= 0 && $obstruction_end > $obstruction_start} {
  set obstruction_section [string range $abstract_text $obstruction_start $obstruction_end]
  set file_shapes [regexp -all -line {^\s*RECT\s} $obstruction_section]
  foreach {match name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)} $obstruction_section] {
    lappend file_layers $name
  }
}
set undefined [lmap name [lsort -unique $file_layers] {
  if {[$lef_tech findLayer $name] ne "NULL"} continue
  set name
}]
set boxes_by_layer [dict create]
set read_shapes 0
foreach box [$master getObstructions] {
  incr read_shapes
  if {[$box getTechLayer] ne "NULL"} {
    dict lappend boxes_by_layer [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
result obstructions_read [expr {$file_shapes > 0 && $read_shapes == $file_shapes && ![llength $undefined]}] \
  "$file_shapes RECT statements in OBS, $read_shapes shapes read back; layers not in the technology LEF: [first $undefined 3]"

# Layers below the top one cover the outline less the keep-out, the top one the
# whole outline.
set open_faults {}
foreach name $open_layers {
  set point [uncovered [expr {[dict exists $boxes_by_layer $name] ? [dict get $boxes_by_layer $name] : {}}] \
    $outside_keepout $dbu]
  if {$point ne ""} {
    lappend open_faults "$name at ($point)"
  }
}
set top_name [$top_layer getName]
set point [uncovered [expr {[dict exists $boxes_by_layer $top_name] ? [dict get $boxes_by_layer $top_name] : {}}] \
  [list $lef_outline] $dbu]
if {$point ne ""} {
  lappend open_faults "$top_name at ($point)"
}
result obstructions [expr {![llength $open_faults]}] \
  "[join $open_layers { }] over the outline less the keep-out, $top_name over the outline; open: [first $open_faults 7]"

# No shape of a layer from the lowest routing layer to the one below the top, cuts
# included, may enter the keep-out.
set lowest [$lef_tech findRoutingLayer 1]
set below_top [$lef_tech findRoutingLayer [expr {[$top_layer getRoutingLevel] - 1}]]
set intruding {}
dict for {name boxes} $boxes_by_layer {
  set number [[$lef_tech findLayer $name] getNumber]
  if {$number < [$lowest getNumber] || $number > [$below_top getNumber]} {
    continue
  }
  foreach box $boxes {
    if {[overlaps $box $keepout]} {
      lappend intruding $name
      break
    }
  }
}
result keepout_open [expr {![llength $intruding]}] \
  "layers [$lowest getName] to [$below_top getName] with a shape in the keep-out: [first $intruding 12]"

# OUTLINE
# Shapes on a layer of type OVERLAP give the outline of a block that is not a
# rectangle. They must cover the outline less the keep-out and leave the keep-out out.
set outline_boxes {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "OVERLAP"} {
    lappend outline_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set point [uncovered $outline_boxes $outside_keepout $dbu]
set inside [llength [lmap box $outline_boxes {if {![overlaps $box $keepout]} continue; set box}]]
result outline [expr {[llength $outline_boxes] && $point eq "" && !$inside}] \
  "[llength $outline_boxes] shapes on an OVERLAP layer; outline less the keep-out uncovered at\
  ([expr {$point eq "" ? "none" : $point}]); $inside shapes in the keep-out"

finish
