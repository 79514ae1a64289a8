set stage_corners {SS FF}
source flow/setup.tcl
load_stage 5_3_scan_stitch

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the twelve macros on a macro tree of their own and
# clock them well before the registers. Their clock pins leave the tree here and
# join the register tree's nearest ungated leaf net once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$pin has no clock"
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREES
# Clock wires are estimated on M5, where the tree routes, instead of the
# platform's default resistance per micron.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
source flow/cts_far_sinks.tcl

set_placement_padding -global -left 1 -right 1
detailed_placement

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own at its clock pins, driven from the tree
# three nets above the nearest ungated leaf buffer. The macros are then clocked
# about two buffer stages before the registers, which meets the 50 ps hold at
# their inputs with the clock offset instead of hold buffers, and they load no
# register's leaf net. A leaf qualifies when only buffers lie between it and the
# core_clk port, so the macros never see a gated clock.
set macro_clock_levels 3

proc ungated_core_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "core_clk"}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      if {![dict exists $leaf_buffers [$buffer getName]] && [ungated_core_net $net]} {
        dict set leaf_buffers [$buffer getName] $buffer
      }
    }
  }
}
if {[dict size $leaf_buffers] == 0} {
  error "no ungated core_clk leaf buffer"
}

set macro_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [lmap pin {rclk wclk} {$inst findITerm $pin}]
  lassign [[[lindex $pins 0] getBBox] ll] pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name buffer} $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set parent_net [[$best findITerm A] getNet]
  for {set level 1} {$level < $macro_clock_levels} {incr level} {
    set driver ""
    foreach iterm [$parent_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set parent_net [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$macro_index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block macro_clock_$macro_index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    $pin connect $clock_net
  }
  puts [format "MACRO CLOCK %s from %s, beside leaf buffer %s %.1f um away" [$inst getName] \
    [$parent_net getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr macro_index
}
detailed_placement

# BALANCE THE TWO TREES
# cfg_clk and core_clk share their origin and every crossing is timed in one
# core_clk period, so the smaller tree gets buffers at its root until the mean
# arrivals at the slow corner lie within 15 ps.
set ::clock_tree_built 1
estimate_parasitics -placement
for {set round 0} {$round < 16} {incr round} {
  set core_mean [mean_clock_arrival core_clk SS]
  set cfg_mean [mean_clock_arrival cfg_clk SS]
  puts [format "BALANCE round %d: core_clk %.1f ps, cfg_clk %.1f ps" $round $core_mean $cfg_mean]
  if {abs($core_mean - $cfg_mean) <= 15} {
    break
  }
  set early [expr {$core_mean < $cfg_mean ? "core_clk" : "cfg_clk"}]
  set root_net [[$block findBTerm $early] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root_net getName] \
    -buffer_name ${early}_balance_$round -net_name ${early}_balance_$round
  estimate_parasitics -placement
}
detailed_placement

global_connect
report_design_area
save_stage 6_1_clock_tree
