set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $flow_dir/6_final.odb

set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Fillers, decaps and taps: every master of LEF class CORE SPACER or CORE WELLTAP.
# They have supply pins only, so leaving them out changes no net.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        error "[$master getName] is [$master getType] but has signal pin [$mterm getName]"
      }
    }
    lappend physical_masters [$master getName]
  }
}

set physical_count 0
set logical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr physical_count
  } else {
    incr logical_count
  }
}

# NETLISTS
# The physical netlist keeps every cell with its supply pins, for a layout check at
# the chip; the logical one is for timing, simulation and equivalence.
write_verilog -remove_cells $physical_masters $handoff_dir/rtg.v
write_verilog -include_pwr_gnd $handoff_dir/rtg_physical.v
puts "NETLIST $handoff_dir/rtg.v: $logical_count cells"
puts "NETLIST $handoff_dir/rtg_physical.v: [expr {$logical_count + $physical_count}] cells, $physical_count physical-only"

# SCAN CHAINS
# The order comes from the scan check, which traces each chain from scan_out back to
# scan_in on this database. Chain N runs from scan_in[N] to scan_out[N]. Instance
# names are written as in the netlists: the database escapes the brackets of a
# flattened name, write_verilog does not.
set order_file [open $flow_dir/scan_order.txt r]
set chain_file [open $handoff_dir/rtg_scan_chains.txt w]
set chains 0
while {[gets $order_file line] >= 0} {
  set fields [split [string trim $line] " "]
  if {[lindex $fields 0] ne "chain" || [lindex $fields 2] ne "flops" || [lindex $fields 4] ne "inversions"} {
    error "scan order line [expr {$chains + 1}] is not a chain"
  }
  set chain [lindex $fields 1]
  set length [lindex $fields 3]
  set inversions [lindex $fields 5]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length inversions $inversions"
  set position 0
  foreach name [lrange $fields 6 end] {
    set kind flop
    if {[string match "latch:*" $name]} {
      set kind lockup
      set name [string range $name 6 end]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan chain $chain: no instance $name"
    }
    set master [[$inst getMaster] getName]
    set netlist_name [regsub -all {\\(.)} $name {\1}]
    if {$kind eq "flop"} {
      incr position
      puts $chain_file "flop $position $master $netlist_name"
    } else {
      puts $chain_file "lockup $master $netlist_name"
    }
  }
  if {$position != $length} {
    error "scan chain $chain lists $position flops for a length of $length"
  }
  incr chains
}
close $order_file
close $chain_file
puts "SCAN $handoff_dir/rtg_scan_chains.txt: $chains chains"
