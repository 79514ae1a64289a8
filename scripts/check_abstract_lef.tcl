# Usage: CHECK_DATABASE=6_final.odb TECH_LEF=asap7_tech_m7.lef ABSTRACT_LEF=rtg.lef openroad -exit scripts/check_abstract_lef.tcl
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

# OBSTRUCTIONS
# Every routing layer of the technology LEF is blocked over the whole outline.
set covered {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [$box xMin] <= 0 && [$box yMin] <= 0
      && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$lef_tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
    lappend open_layers [$layer getName]
  }
}
result obstructions [expr {![llength $open_layers]}] \
  "[$lef_tech getRoutingLayerCount] routing layers, not blocked over the whole outline: [first $open_layers 7]"

finish
