set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage 7_1_global_route
set block [ord::get_db_block]

# DETAILED ROUTE
# The guides come with the database from the global route stage, and the layers
# from set_routing_layers in the stage setup.
set drc_report $flow_dir/reports/detail_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

# MARKERS AT SUPPLY STACKS
# The router can end with a few spacing markers between a signal wire and the pad
# of a supply via stack from an M1 rail to an M7 strap (3 on M3 in run R7, after
# all its iterations). Routing those nets again on the routed database stops with
# DRT-1231 on pins of nets it did not touch, so we remove the stack instead: the
# rail keeps its stacks at the neighbouring straps of its net. A check of the
# area around each stack, before and after, must show its marker gone and no new
# one.
proc read_markers {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set markers {}
  foreach {match type sources box} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    lappend markers [list $type $sources $box]
  }
  if {[regexp -all {violation type:} $text] != [llength $markers]} {
    error "unparsed marker in $path"
  }
  return $markers
}

proc marker_box {box dbu} {
  if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $box \
      -> x1 y1 x2 y2 layer]} {
    error "unparsed marker box: $box"
  }
  return [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
    [expr {round($y2 * $dbu)}] $layer]
}

# The vias of a stack centred at x y, and the M2 to M6 pieces under 1 um that pdngen
# draws between them: run R13 removed one stack's vias only, and its pieces were
# left joined to nothing, which failed check_power_grid on VSS.
proc stack_shapes {net x y} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getViaXY] eq [list $x $y]} {
          lappend shapes $box
        }
      } elseif {[[$box getTechLayer] getName] in {M2 M3 M4 M5 M6} && [$box getDX] < 1000 && [$box getDY] < 1000
          && [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
        lappend shapes $box
      }
    }
  }
  return $shapes
}

# Stacks of the supply net whose pad on the marker's layer touches the marker.
proc marker_stacks {net layer_name left bottom right top} {
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$layer_name ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        continue
      }
      if {[$box xMin] <= $right + 1 && [$box xMax] >= $left - 1 && [$box yMin] <= $top + 1
          && [$box yMax] >= $bottom - 1} {
        lappend stacks [$box getViaXY]
      }
    }
  }
  return [lsort -unique $stacks]
}

set dbu [$block getDbUnitsPerMicron]
set markers [read_markers $drc_report]
set removed {}
foreach marker $markers {
  lassign $marker type sources box
  set supplies [regexp -all -inline {net:(?:VDD|VSS)\M} $sources]
  if {[llength $supplies] != 1 || [llength [regexp -all -inline {net:\S+} $sources]] != 2} {
    continue
  }
  set net [$block findNet [string range [lindex $supplies 0] 4 end]]
  lassign [marker_box $box $dbu] left bottom right top layer_name
  foreach stack [marker_stacks $net $layer_name $left $bottom $right $top] {
    lappend removed [list [$net getName] {*}$stack $type $sources $box]
  }
}

# The router's checker reads the database once a session, so the areas are
# checked here before the removal, and again in a fresh session by
# flow/detail_route_stacks.tcl.
set stack_list [open $flow_dir/reports/detail_route_stacks.txt w]
set done {}
foreach stack $removed {
  lassign $stack net_name x y type sources box
  if {[list $net_name $x $y] in $done} {
    continue
  }
  lappend done [list $net_name $x $y]
  set area [list [expr {$x - 5 * $dbu}] [expr {$y - 5 * $dbu}] [expr {$x + 5 * $dbu}] [expr {$y + 5 * $dbu}]]
  set before_report $flow_dir/reports/detail_route_stack_[llength $done]_before.rpt
  drt::check_drc_cmd $before_report {*}$area stack_[llength $done]_before
  if {[list $type $sources $box] ni [read_markers $before_report]} {
    error "the check around the $net_name stack at $x $y does not show its marker"
  }
  puts $stack_list [list $net_name $x $y $area $type $sources $box]
}
close $stack_list
# The routed database as it stood, for the check's bad-input case.
write_db $flow_dir/7_2_routed.odb
foreach stack $done {
  lassign $stack net_name x y
  set shapes [stack_shapes [$block findNet $net_name] $x $y]
  foreach shape $shapes {
    odb::dbSBox_destroy $shape
  }
  puts [format "SUPPLY STACK removed: %s at %.3f %.3f um, %d vias and pieces" $net_name [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [llength $shapes]]
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "SUPPLY STACKS removed: [llength $done], for [llength $removed] of [llength $markers] router markers"

# ANTENNAS
check_antennas -report_file $flow_dir/reports/detail_route_antennas.txt

save_stage 7_2_detail_route
