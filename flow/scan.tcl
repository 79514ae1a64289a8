source flow/setup.tcl
load_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]

proc find_master {name} {
  global db
  foreach lib [$db getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master $name"
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# SCAN FLOP SWAP
# Every flop becomes the scan flop of the same edge, drive and Vt. Both have
# only QN, and with SE low SDFH captures D, so the function is unchanged. SI stays
# open until the chains are stitched by location after placement.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^DFF|^DH|^DL|^SDF} $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [find_master SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $refused]} {
  error "flops without a scan twin: [lrange $refused 0 20]"
}
puts "SCAN swapped $swapped flops to SDFH or SDFL"

# CLOCK GATES
# Each rate bank, each tracker bank and the packet builder must gate its own clock,
# and every gate's test enable must be scan_en. Faults are written to the report,
# which check_floorplan holds, so that placement still runs on a netlist that lacks a
# gate.
set gate_units {rate_bank gbn packet_builder}
set gate_count [dict create]
foreach unit $gate_units {
  dict set gate_count $unit 0
}
set gate_faults {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    lappend gate_faults "$name: SE is not on scan_en"
  }
  foreach unit $gate_units {
    if {[string match "*$unit*" $name]} {
      dict incr gate_count $unit
    }
  }
}
set rate_banks [llength [lsort -unique [lmap inst [$block getInsts] {
  if {[regexp {rate_banks\W*(\d+)} [$inst getName] -> bank]} { set bank } else { continue }
}]]]
set tracker_banks [llength [lsort -unique [lmap inst [$block getInsts] {
  if {[regexp {tracker_banks\W*(\d+)} [$inst getName] -> bank]} { set bank } else { continue }
}]]]
if {[dict get $gate_count rate_bank] < $rate_banks || $rate_banks == 0} {
  lappend gate_faults "[dict get $gate_count rate_bank] clock gates in $rate_banks rate banks"
}
if {[dict get $gate_count gbn] < $tracker_banks || $tracker_banks == 0} {
  lappend gate_faults "[dict get $gate_count gbn] clock gates in $tracker_banks tracker banks"
}
if {[dict get $gate_count packet_builder] < 1} {
  lappend gate_faults "no clock gate in the packet builder"
}
set report [open $flow_dir/reports/clock_gates.txt w]
puts $report "clock gates by unit: $gate_count"
puts $report "rate banks $rate_banks, tracker banks $tracker_banks"
foreach fault $gate_faults {
  puts $report "FAULT $fault"
}
close $report
puts "CLOCK GATES $gate_count, [llength $gate_faults] faults"

save_stage 4_scan
