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
# Bump pads as the Floorplan note gives them (Bump array): 8 um squares on a 40 um
# array for each net, phased to the core origin. A pad counts when its centre lies
# on the die. Each supply pin is the part of an M7 strap of its net under a pad. A
# strap that the pad covers only in part is left out, because the sliver would be
# narrower than any M7 width in the kit's table.
set pad_half [expr {round(4.0 * $dbu)}]
set pad_pitch [expr {round(40.0 * $dbu)}]
set pad_offset(VDD) [list [expr {round(20.0 * $dbu)}] [expr {round(16.8 * $dbu)}]]
set pad_offset(VSS) [list [expr {round(40.0 * $dbu)}] [expr {round(36.8 * $dbu)}]]
set top_layer [$tech findRoutingLayer [$tech getRoutingLayerCount]]

proc pad_centres {origin offset low high} {
  global pad_pitch
  set centres {}
  set first [expr {int(ceil(($low - $origin - $offset) / double($pad_pitch)))}]
  for {set i $first} {$origin + $offset + $i * $pad_pitch <= $high} {incr i} {
    lappend centres [expr {$origin + $offset + $i * $pad_pitch}]
  }
  return $centres
}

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
  lassign $pad_offset($net) offset_x offset_y
  set shapes($net) {}
  set pads 0
  foreach x [pad_centres [$core xMin] $offset_x [$die xMin] [$die xMax]] {
    foreach y [pad_centres [$core yMin] $offset_y [$die yMin] [$die yMax]] {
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
