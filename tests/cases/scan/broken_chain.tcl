# Usage: SOURCE_DATABASE=in.odb TARGET_DATABASE=out.odb openroad -exit broken_chain.tcl
# Bad input for scripts/check_scan.tcl and the scan shift simulation: the flop in the
# middle of chain 5 takes its SI from the net that feeds its predecessor's SI, so the
# predecessor drops out of every chain.
read_db $::env(SOURCE_DATABASE)
set block [ord::get_db_block]

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Flops of chain 5 from scan_out back to scan_in, past buffers and inverters.
set flops {}
set net [[$block findBTerm "scan_out\[5\]"] getNet]
while {[set iterm [driver_pin $net]] ne ""} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops $inst
    set net [[$inst findITerm SI] getNet]
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    set net [[$inst findITerm A] getNet]
  } else {
    break
  }
}
set flops [lreverse $flops]
if {[llength $flops] < 8} {
  error "chain 5 traced only [llength $flops] flops"
}

set middle [expr {[llength $flops] / 2}]
set flop [lindex $flops $middle]
set skipped [lindex $flops [expr {$middle - 1}]]
set bypass [[$skipped findITerm SI] getNet]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect $bypass
puts "chain 5: [$flop getName] (flop $middle of [llength $flops]) now takes SI from [$bypass getName], skipping [$skipped getName]"
write_db $::env(TARGET_DATABASE)
