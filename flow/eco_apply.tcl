# Threshold swaps from the ECO session, made on the routed database by odb alone,
# which keeps every wire.
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/7_2_detail_route.odb
set block [ord::get_db_block]

proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unrouted_before [unrouted_nets $block]

# SWAPS
set swapped 0
set swaps [open $flow_dir/eco_swaps.txt]
while {[gets $swaps line] >= 0} {
  # Read the two fields as text: instance names keep their escaped brackets
  # (rate_banks\[0\]), which reading the line as a Tcl list would drop.
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    error "ECO swap line not read: $line"
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO swap $line names no cell or master"
  }
  if {[regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] ne [regsub {_(R|L|SL)$} $master_name {}]} {
    error "ECO swap $line is not a threshold swap of [[$inst getMaster] getName]"
  }
  $inst swapMaster $master
  incr swapped
}
close $swaps

set unrouted_after [unrouted_nets $block]
if {$unrouted_after != $unrouted_before} {
  error "ECO swaps left [expr {$unrouted_after - $unrouted_before}] more nets without wires"
}
puts "ECO APPLY $swapped threshold swaps, $unrouted_after nets without wires before and after"

write_db $flow_dir/7_3_eco.odb
