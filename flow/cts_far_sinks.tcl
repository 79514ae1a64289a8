# FAR SINKS
# A leaf cluster can keep a register far from its buffer: on R6 one leaf buffer
# drove a register 56 um away, which saw 68.8 ps at TT after routing against the
# 60 ps limit. A register more than 30 um from its leaf buffer moves to the
# nearest leaf buffer of the same clock root, the port or clock gate above it,
# so it keeps the same clock. Where no leaf of that root is nearer, a copy of its
# own leaf buffer, driven from the same net, is placed beside it.
set far_sink_limit [expr {round(30.0 * [$block getDbUnitsPerMicron])}]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock path above [$net getName] deeper than 32 buffers"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A leaf net drives registers only. The builder can also hang a register on a
# net that drives further clock buffers: on R10 a register on such a net, with
# 16 fF of wire, saw 114 ps at TT. Such a register counts as far from its leaf
# and moves to a leaf net.
# The builder's dummy loads are buffers with no net on their output, and they
# sit on leaf nets, so only a buffer that drives a net counts.
proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        return 1
      }
    }
  }
  return 0
}

set leaves [dict create]
set sinks {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver [clock_driver [$clock_pin getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set on_leaf [expr {![drives_buffer [$clock_pin getNet]]}]
  lappend sinks [list $inst $driver $on_leaf]
  set root [clock_root [$clock_pin getNet]]
  if {$on_leaf && ![dict exists $leaves $root [$driver getName]]} {
    dict set leaves $root [$driver getName] $driver
  }
}

set moved 0
set added 0
set worst_before 0
set worst_after 0
set off_leaf 0
foreach sink $sinks {
  lassign $sink inst driver on_leaf
  set here [centre $inst]
  set length [distance $here [centre $driver]]
  set worst_before [expr {max($worst_before, $length)}]
  if {!$on_leaf} {
    incr off_leaf
  }
  if {$length > $far_sink_limit || !$on_leaf} {
    set clock_pin [$inst findITerm CLK]
    set root [clock_root [$clock_pin getNet]]
    set best $driver
    set best_length [expr {$on_leaf ? $length : 1e18}]
    if {![dict exists $leaves $root]} {
      dict set leaves $root [dict create]
    }
    dict for {name buffer} [dict get $leaves $root] {
      set candidate [distance $here [centre $buffer]]
      if {$candidate < $best_length} {
        set best $buffer
        set best_length $candidate
      }
    }
    if {$best eq $driver} {
      set best [odb::dbInst_create $block [$driver getMaster] far_sink_buffer_$added]
      $best setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $best setPlacementStatus PLACED
      set net [odb::dbNet_create $block far_sink_clock_$added]
      $net setSigType CLOCK
      [$best findITerm A] connect [[$driver findITerm A] getNet]
      [$best findITerm Y] connect $net
      dict set leaves $root [$best getName] $best
      set best_length [distance $here [centre $best]]
      incr added
    }
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    incr moved
    set length $best_length
  }
  set worst_after [expr {max($worst_after, $length)}]
}
puts [format "FAR SINKS %d registers moved (%d off a leaf net), %d leaf buffers added; longest register to leaf buffer %.1f um before, %.1f um after" \
  $moved $off_leaf $added [expr {$worst_before / 1000.0}] [expr {$worst_after / 1000.0}]]
