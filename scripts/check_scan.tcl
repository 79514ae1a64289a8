# Usage: CHECK_DATABASE=stitched.odb [SCAN_ORDER=order.txt] openroad -exit scripts/check_scan.tcl
# Prints PASS or FAIL per rule and exits 1 on any failure.

if {![info exists ::env(CHECK_DATABASE)]} {
  puts "FAIL database: CHECK_DATABASE is not set"
  puts "CHECK SCAN FAIL"
  exit 1
}
set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  puts "CHECK SCAN FAIL"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set failures 0
set max_chains 16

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

# NET DRIVERS
# The single driver of a net: an input port or an output pin. None or several is an error.
proc driver {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [list pin $iterm]
    }
  }
  if {[llength $drivers] != 1} {
    error "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] $pin is open"
  }
  return [$iterm getNet]
}

# The only signal input of a buffer or an inverter.
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] has [llength $inputs] inputs"
  }
  return [input_net $inst [lindex $inputs 0]]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

# CLOCK ROOT
# A clock pin is followed back through buffers, inverters and clock gates to a port.
set clock_roots [dict create]

proc clock_root {net} {
  global clock_roots
  set key [$net getId]
  if {[dict exists $clock_roots $key]} {
    return [dict get $clock_roots $key]
  }
  set start $key
  set start_name [$net getName]
  for {set depth 0} {$depth < 100} {incr depth} {
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      dict set clock_roots $start $object
      return $object
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master] || [is_inverter $master]} {
      set net [single_input $inst]
    } elseif {[string match ICG* $master] && [[$object getMTerm] getName] eq "GCLK"} {
      set net [input_net $inst CLK]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  error "clock net $start_name is more than 100 cells from a port"
}

# CHAINS
# Each chain is traced from scan_out back to its scan_in, through buffers and
# inverters. Every scan flop inverts, since SDFH has only QN.
proc trace_chain {index} {
  global block
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_out\[$index\] has no net"
  }
  set net [$port getNet]
  set elements {}
  set inversions 0
  set seen [dict create]
  while {1} {
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_in\[$index\]"} {
        error "reaches port $object after [llength $elements] elements"
      }
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    if {[dict exists $seen [$inst getId]]} {
      error "loop at [$inst getName]"
    }
    dict set seen [$inst getId] 1
    if {[string match SDF* $master] && $pin eq "QN"} {
      lappend elements [list flop $inst]
      incr inversions
      set net [input_net $inst SI]
    } elseif {[string match DLL* $master] && $pin eq "Q"} {
      lappend elements [list latch $inst]
      set net [input_net $inst D]
    } elseif {[is_buffer $master]} {
      set net [single_input $inst]
    } elseif {[is_inverter $master]} {
      incr inversions
      set net [single_input $inst]
    } else {
      error "[$inst getName] ($master $pin) drives the chain after [llength $elements] elements"
    }
  }
  return [list [lreverse $elements] $inversions]
}

set out_ports [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]
set chains [dict create]
set trace_faults {}
for {set index 0} {$index < [llength $out_ports]} {incr index} {
  if {[catch {trace_chain $index} traced]} {
    lappend trace_faults "chain $index: $traced"
  } else {
    dict set chains $index $traced
  }
}
set traced_count [dict size $chains]
set ok [expr {[llength $out_ports] >= 1 && [llength $out_ports] <= $max_chains && ![llength $trace_faults]}]
result chain_count $ok "[llength $out_ports] scan_out ports (at most $max_chains), $traced_count traced to their scan_in, faults: [first $trace_faults 3]"

# BALANCE
set lengths {}
dict for {index traced} $chains {
  set flops 0
  foreach element [lindex $traced 0] {
    if {[lindex $element 0] eq "flop"} {
      incr flops
    }
  }
  dict set lengths $index $flops
}
if {$traced_count == 0} {
  result chain_balance 0 "no chain traced"
} else {
  set sorted [lsort -integer [dict values $lengths]]
  set shortest [lindex $sorted 0]
  set longest [lindex $sorted end]
  set ok [expr {![llength $trace_faults] && $shortest > 0 && ($longest - $shortest) <= 0.1 * $longest}]
  set detail "longest $longest, shortest $shortest flops (within 10% of the longest)"
  if {[llength $trace_faults]} {
    append detail ", [llength $trace_faults] chains not traced"
  }
  result chain_balance $ok $detail
}

# COVERAGE
# Every SDF instance of the block, each in exactly one chain.
set chain_of [dict create]
set repeated {}
dict for {index traced} $chains {
  foreach element [lindex $traced 0] {
    lassign $element kind inst
    if {$kind ne "flop"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $chain_of $name]} {
      lappend repeated "$name (chains [dict get $chain_of $name] and $index)"
    }
    dict lappend chain_of $name $index
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set outside {}
foreach inst $scan_flops {
  if {![dict exists $chain_of [$inst getName]]} {
    lappend outside [$inst getName]
  }
}
set ok [expr {[llength $scan_flops] > 0 && ![llength $outside] && ![llength $repeated] && ![llength $trace_faults]}]
set detail "[dict size $chain_of] of [llength $scan_flops] scan flops in chains, [llength $outside] in none: [first $outside 3]; [llength $repeated] in two: [first $repeated 3]"
if {[llength $trace_faults]} {
  append detail "; [llength $trace_faults] chains not traced"
}
result coverage $ok $detail

# LOCKUPS
# Where neighbours in a chain are clocked from different ports, exactly one DLLx1
# latch on the launching flop's port lies between them. Any other latch is a fault.
set lockup_faults {}
set lockups 0
set crossings 0
dict for {index traced} $chains {
  set previous ""
  set previous_root ""
  set latches {}
  foreach element [lindex $traced 0] {
    lassign $element kind inst
    if {$kind eq "latch"} {
      lappend latches $inst
      continue
    }
    if {[catch {clock_root [input_net $inst CLK]} root]} {
      lappend lockup_faults "chain $index: $root"
      set root "?"
    }
    if {$previous eq ""} {
      foreach latch $latches {
        lappend lockup_faults "chain $index: [$latch getName] before the first flop"
      }
    } elseif {$root ne $previous_root} {
      incr crossings
      if {[llength $latches] != 1} {
        lappend lockup_faults "chain $index: [llength $latches] latches from [$previous getName] ($previous_root) to [$inst getName] ($root)"
      } else {
        set latch [lindex $latches 0]
        set master [[$latch getMaster] getName]
        if {[catch {clock_root [input_net $latch CLK]} latch_root]} {
          lappend lockup_faults "chain $index: $latch_root"
        } elseif {![string match DLLx1_* $master] || $latch_root ne $previous_root} {
          lappend lockup_faults "chain $index: [$latch getName] is $master on $latch_root, launching flop on $previous_root"
        } else {
          incr lockups
        }
      }
    } else {
      foreach latch $latches {
        lappend lockup_faults "chain $index: [$latch getName] between two $root flops"
      }
    }
    set previous $inst
    set previous_root $root
    set latches {}
  }
  foreach latch $latches {
    lappend lockup_faults "chain $index: [$latch getName] after the last flop"
  }
}
set ok [expr {![llength $lockup_faults] && ![llength $trace_faults]}]
set detail "$crossings clock changes, $lockups with a correct lockup latch, faults: [first $lockup_faults 3]"
if {[llength $trace_faults]} {
  append detail "; [llength $trace_faults] chains not traced"
}
result lockups $ok $detail

# SCAN ENABLE
# Every SE pin of a scan flop or clock gate, back to scan_en through buffers only.
set enable_roots [dict create]

proc enable_reaches_port {net} {
  global enable_roots
  set visited {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set key [$net getId]
    if {[dict exists $enable_roots $key]} {
      set answer [dict get $enable_roots $key]
      break
    }
    lappend visited $key
    if {[catch {driver $net} found]} {
      set answer $found
      break
    }
    lassign $found kind object
    if {$kind eq "port"} {
      set answer [expr {$object eq "scan_en" ? "ok" : "reaches port $object"}]
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {![is_buffer $master]} {
      set answer "driven by [$inst getName] ($master)"
      break
    }
    set net [single_input $inst]
  }
  if {![info exists answer]} {
    set answer "more than 100 buffers"
  }
  foreach key $visited {
    dict set enable_roots $key $answer
  }
  return $answer
}

set enable_faults {}
set enable_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} {
    continue
  }
  incr enable_pins
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend enable_faults "[$inst getName] SE open"
    continue
  }
  set answer [enable_reaches_port [$iterm getNet]]
  if {$answer ne "ok"} {
    lappend enable_faults "[$inst getName] SE: $answer"
  }
}
result scan_enable [expr {$enable_pins > 0 && ![llength $enable_faults]}] "$enable_pins SE pins, [llength $enable_faults] not on scan_en through buffers: [first $enable_faults 3]"

# ORDER FILE
# Chains as traced, for the scan shift simulation; a chain that could not be traced
# is left out, so the simulation fails it.
if {[info exists ::env(SCAN_ORDER)]} {
  set order [open $::env(SCAN_ORDER) w]
  dict for {index traced} $chains {
    lassign $traced elements inversions
    set names [lmap element $elements {
      lassign $element kind inst
      expr {$kind eq "latch" ? "latch:[$inst getName]" : [$inst getName]}
    }]
    puts $order "chain $index flops [dict get $lengths $index] inversions $inversions [join $names { }]"
  }
  close $order
  puts "order: $traced_count chains written to $::env(SCAN_ORDER)"
}

puts [expr {$failures ? "CHECK SCAN FAIL ($failures)" : "CHECK SCAN PASS"}]
exit [expr {$failures ? 1 : 0}]
