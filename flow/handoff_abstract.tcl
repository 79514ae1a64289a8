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

# Every routing layer is blocked over the whole die, the keep-out included, since
# the block takes the whole stack.
set die_text "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set obstruction_text "  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    append obstruction_text "    LAYER [$layer getName] ;\n     RECT  $die_text ;\n"
  }
}
append obstruction_text "  END\n"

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
