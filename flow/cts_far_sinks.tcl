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
  lappend sinks [list $inst $driver]
  set root [clock_root [$clock_pin getNet]]
  if {![dict exists $leaves $root [$driver getName]]} {
    dict set leaves $root [$driver getName] $driver
  }
}

set moved 0
set added 0
set worst_before 0
set worst_after 0
foreach sink $sinks {
  lassign $sink inst driver
  set here [centre $inst]
  set length [distance $here [centre $driver]]
  set worst_before [expr {max($worst_before, $length)}]
  if {$length > $far_sink_limit} {
    set clock_pin [$inst findITerm CLK]
    set root [clock_root [$clock_pin getNet]]
    set best $driver
    set best_length $length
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
puts [format "FAR SINKS %d registers moved, %d leaf buffers added; longest register to leaf buffer %.1f um before, %.1f um after" \
  $moved $added [expr {$worst_before / 1000.0}] [expr {$worst_after / 1000.0}]]
