set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $flow_dir/6_final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [format "%.3f" [expr {$value / double($dbu)}]]
}

proc rect_lines {rectangles} {
  set text ""
  foreach rectangle $rectangles {
    append text "     RECT  [join [lmap value $rectangle {microns $value}] { }] ;\n"
  }
  return $text
}

# ABSTRACT
# The tool gives the outline and the signal pins. Its supply pins are the whole
# M7 straps and its obstructions follow the occupied layers, implants included, so
# both are written again below.
set raw_path $handoff_dir/rtg_abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_path

# FEED POINTS
# The bump map of the Floorplan note (Bump map), with the keep-out read from the
# database. Each supply pin is the part of an M7 shape of its net under a pad of
# that net. A shape that the pad covers only in part across is left out, because
# the sliver would be narrower than any M7 width in the kit's table.
source flow/bumps.tcl
set pad_half [expr {round($bump_size / 2 * $dbu)}]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no blockage on the die's south-east corner"
}
set bump_map [bump_pads [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$keepout xMin] / double($dbu)}] [expr {[$keepout yMax] / double($dbu)}]]
set top_layer [$tech findRoutingLayer [$tech getRoutingLayerCount]]

foreach net {VDD VSS} {
  set straps {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_layer} {
        if {[$box getDX] > [$box getDY]} {
          error "$net pin at ([microns [$box xMin]], [microns [$box yMin]]) is not a vertical strap"
        }
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "$net has no pin on [$top_layer getName]"
  }
  set shapes($net) {}
  set pads 0
  foreach pad $bump_map {
    lassign $pad pad_net column row pad_x pad_y
    if {$pad_net ne $net} {
      continue
    }
    set x [expr {round($pad_x * $dbu)}]
    set y [expr {round($pad_y * $dbu)}]
    set under 0
    foreach strap $straps {
      lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
      set y0 [expr {max($strap_y0, $y - $pad_half)}]
      set y1 [expr {min($strap_y1, $y + $pad_half)}]
      if {$strap_x0 >= $x - $pad_half && $strap_x1 <= $x + $pad_half && $y0 < $y1} {
        lappend shapes($net) [list $strap_x0 $y0 $strap_x1 $y1]
        incr under
      }
    }
    if {!$under} {
      error "$net pad at ([microns $x], [microns $y]) has no strap of its net under it"
    }
    incr pads
  }
  puts "FEED $net $pads pads, [llength $shapes($net)] strap segments on [$top_layer getName]"
}

# OBSTRUCTIONS
# The chip's monitor may use every routing layer below the top one in the keep-out.
# Those layers are left open over the block's own routing blockage in the corner,
# not over the placement blockage, because the rail of the first row above and its
# stacks stand in the 54 nm band between the two.
set open_layers {}
foreach layer [$tech getLayers] {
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
if {[lsort $corner_layers] ne [lsort $open_layers] || [llength $corner_boxes] != 1} {
  error "routing blockages on the die's south-east corner: [lsort $corner_layers] in [llength $corner_boxes]\
    boxes, expected one box on each of $open_layers"
}
lassign [lindex $corner_boxes 0] open_x0 open_y0 open_x1 open_y1

# Die less the open corner, as up to four rectangles.
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set outside_corner {}
if {$open_x0 > $die_x0} {
  lappend outside_corner [list $die_x0 $die_y0 $open_x0 $die_y1]
}
if {$open_x1 < $die_x1} {
  lappend outside_corner [list $open_x1 $die_y0 $die_x1 $die_y1]
}
if {$open_y0 > $die_y0} {
  lappend outside_corner [list $open_x0 $die_y0 $open_x1 $open_y0]
}
if {$open_y1 < $die_y1} {
  lappend outside_corner [list $open_x0 $open_y1 $open_x1 $die_y1]
}

# The top layer is obstructed over the whole die, since the block's straps cross the
# keep-out. The outline is an OBS on layer OVERLAP (LEF's shape of a non-rectangular
# block), which OpenROAD's detailed placer takes as the block's footprint. It comes
# last because odb drops an OBS shape on a layer that the technology LEF does not
# define, and every shape after it, so that a chip technology without OVERLAP still
# reads the routing obstructions.
set obstruction_text "  OBS\n"
foreach name $open_layers {
  append obstruction_text "    LAYER $name ;\n" [rect_lines $outside_corner]
}
append obstruction_text "    LAYER [$top_layer getName] ;\n" [rect_lines [list [list $die_x0 $die_y0 $die_x1 $die_y1]]]
append obstruction_text "    LAYER OVERLAP ;\n" [rect_lines $outside_corner]
append obstruction_text "  END\n"
puts "OBSTRUCTIONS $open_layers open over x [microns $open_x0] to [microns $open_x1],\
  y [microns $open_y0] to [microns $open_y1] um; [$top_layer getName] over the die;\
  OVERLAP in [llength $outside_corner] rectangles"

# REWRITE
set supply_text ""
foreach {net use} {VDD POWER VSS GROUND} {
  append supply_text "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
  append supply_text "      LAYER [$top_layer getName] ;\n"
  foreach shape $shapes($net) {
    append supply_text "        RECT  [join [lmap value $shape {microns $value}] { }] ;\n"
  }
  append supply_text "    END\n  END $net\n"
}

set raw [open $raw_path r]
set lines [split [read $raw] "\n"]
close $raw
set output_lines {}
set skip_until ""
set replaced {}
foreach line $lines {
  if {$skip_until ne ""} {
    if {$line eq $skip_until} {
      set skip_until ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
    set skip_until "  END $net"
    lappend replaced $net
    continue
  }
  if {$line eq "  OBS"} {
    set skip_until "  END"
    lappend replaced OBS
    continue
  }
  if {$line eq "END [$block getName]"} {
    lappend output_lines [string trimright $supply_text "\n"] [string trimright $obstruction_text "\n"]
    lappend replaced END
  }
  lappend output_lines $line
}
if {[lsort $replaced] ne [lsort {VDD VSS OBS END}]} {
  error "unexpected abstract from write_abstract_lef: replaced [lsort $replaced]"
}

set lef [open $handoff_dir/rtg.lef w]
puts -nonewline $lef [join $output_lines "\n"]
close $lef
file delete $raw_path
puts "ABSTRACT $handoff_dir/rtg.lef: [microns [$die dx]] x [microns [$die dy]] um"
