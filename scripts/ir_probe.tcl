# Usage: PROBE_DATABASE=3_pdn.odb PROBE_NET=VDD PROBE_OUT=folder
#   [PROBE_POWER=instances.tsv [PROBE_SPREAD_MISSING=1]] [PROBE_LOGIC_MW=47.2 PROBE_MACRO_MW=4.98]
#   [PROBE_SOURCES=bumps.toml]
#   openroad -exit scripts/ir_probe.tcl
# An estimate of the static drop for judging a grid or bump change before a whole
# run; only the sign-off's ir check on a whole run counts. Power comes from a
# per-instance table (instance and total watts in its first and last columns), or
# else each macro takes PROBE_MACRO_MW and the tap cells share PROBE_LOGIC_MW, so
# the logic's current is spread evenly over the rows (end caps take none). With
# PROBE_SOURCES, a feed point list as the sign-off reads it replaces the pads of
# the bump map: a square of the wire's width at each point.

set database $::env(PROBE_DATABASE)
set net_name $::env(PROBE_NET)
set out $::env(PROBE_OUT)
file mkdir $out
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set net [$block findNet $net_name]

# POWER
set watts [dict create]
if {[info exists ::env(PROBE_POWER)]} {
  set file [open $::env(PROBE_POWER)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields end]
  }
  close $file
} else {
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [string match TAP_* [$inst getName]]} {
      lappend taps [$inst getName]
    } elseif {[[$inst getMaster] isBlock]} {
      dict set watts [string map {\\ {}} [$inst getName]] [expr {$::env(PROBE_MACRO_MW) * 1e-3}]
    }
  }
  foreach tap $taps {
    dict set watts $tap [expr {$::env(PROBE_LOGIC_MW) * 1e-3 / [llength $taps]}]
  }
}
set total 0.0
set placed 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
    incr placed
  }
}
# Before the clock tree, the tree's buffers in the table have no instance yet.
# With PROBE_SPREAD_MISSING, the power of every table entry missing from the
# database is spread evenly over the flip-flops, beside which the tree ends.
if {[info exists ::env(PROBE_SPREAD_MISSING)]} {
  set listed 0.0
  dict for {name power} $watts {
    set listed [expr {$listed + $power}]
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set share [expr {($listed - $total) / [llength $flops]}]
  foreach inst $flops {
    set name [string map {\\ {}} [$inst getName]]
    set power [expr {([dict exists $watts $name] ? [dict get $watts $name] : 0.0) + $share}]
    psm::set_inst_power $inst [sta::cmd_scene] $power
  }
  puts [format "PROBE %.2f mW of the table missing from the database, spread over %d flip-flops" \
    [expr {($listed - $total) * 1e3}] [llength $flops]]
  set total $listed
}
puts [format "PROBE power %.2f mW on %d instances" [expr {$total * 1e3}] $placed]

# FEED POINTS
# The net's M7 shapes inside each pad square of its own net become its only pin.
set core [$block getCoreArea]
# The keep-out is the blockage on the die's south-east corner.
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMin] == [[$block getDieArea] yMin]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no blockage on the die's south-east corner"
}
source flow/bumps.tcl
set half [expr {round($bump_size / 2 * $dbu)}]
set port [lindex [$net getBTerms] 0]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
set feeds 0
if {[info exists ::env(PROBE_SOURCES)]} {
  set text [exec cat $::env(PROBE_SOURCES)]
  set list_start [string first "sources.$net_name" $text]
  set list_end [string first "\n\]" $text $list_start]
  foreach {match x y} [regexp -all -inline {"M7", ([0-9.]+), ([0-9.]+)} [string range $text $list_start $list_end]] {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m7 && [$sbox xMin] <= $px && [$sbox xMax] >= $px
            && [$sbox yMin] <= $py && [$sbox yMax] >= $py} {
          set side [expr {min([$sbox getDX], [$sbox getDY]) / 2}]
          odb::dbBox_create $pin $m7 [expr {$px - $side}] [expr {$py - $side}] [expr {$px + $side}] [expr {$py + $side}]
          incr feeds
          break
        }
      }
    }
  }
  set pads {}
} else {
  set pads [bump_pads [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$keepout xMin] / double($dbu)}] [expr {[$keepout yMax] / double($dbu)}]]
}
foreach pad $pads {
  lassign $pad pad_net column row x y
  if {$pad_net ne $net_name} {
    continue
  }
  set x0 [expr {round($x * $dbu) - $half}]
  set y0 [expr {round($y * $dbu) - $half}]
  set x1 [expr {round($x * $dbu) + $half}]
  set y1 [expr {round($y * $dbu) + $half}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} {
        continue
      }
      if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
        odb::dbBox_create $pin $m7 [$sbox xMin] [expr {max($y0, [$sbox yMin])}] [$sbox xMax] [expr {min($y1, [$sbox yMax])}]
        incr feeds
      }
    }
  }
}
$pin setPlacementStatus FIRM
puts "PROBE feed boxes $feeds"
if {!$feeds} {
  error "no feed point on $net_name"
}

# SOLVE
# Cells added since the grid stage get their supply pins joined here.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0.0
  }
}
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

# WORST POINT
set file [open $out/$net_name.voltage.csv]
gets $file
set worst ""
while {[gets $file line] >= 0} {
  lassign [split $line ,] instance terminal layer x y volts
  set drop [expr {$net_name eq "VDD" ? 0.7 - $volts : $volts}]
  if {$worst eq "" || $drop > [lindex $worst 0]} {
    set worst [list $drop $instance $x $y]
  }
}
close $file
lassign $worst drop instance x y
puts [format "PROBE %s worst %.1f mV (%.2f%%) at %s (%.1f, %.1f)" $net_name [expr {$drop * 1e3}] [expr {$drop / 0.7 * 100}] $instance $x $y]
