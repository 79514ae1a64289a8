source flow/setup.tcl
load_stage 5_2_detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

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

# CLOCK OF EACH SCAN FLOP
# A flop's clock net is a port's net or a clock gate's output; a gate is followed back
# to its port. Anything else on a clock pin stops the stage.
proc clock_root {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "clock net [$net getName] has no port or clock gate behind it"
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  error "clock net [$net getName] is more than four gates from a port"
}

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    error "[$inst getName] ($master_name) is not a rising-edge scan flop"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  lappend flops [list [clock_root $clock_net] $x $y $inst]
}

# ORDER
# The cfg_clk flops come first, then the core_clk flops, each domain in a
# serpentine over bands of eight rows, and the list is cut into equal chains. Only
# the chain that holds the domain boundary changes clock, and it gets the lockup
# latch. Eight rows (2.16 um) balance the band crossings against the zigzag inside
# a band for about 15,000 flops in this core.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {8 * $row_height}]

proc serpentine {entries band_height} {
  set keyed {}
  foreach entry $entries {
    lassign $entry root x y inst
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $entry]
  }
  # lsort is stable: by position in the band first, then by band.
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set domains [lsort -unique [lmap entry $flops {lindex $entry 0}]]
if {$domains ne {cfg_clk core_clk}} {
  error "scan flops on clocks $domains, expected cfg_clk and core_clk"
}
set ordered {}
foreach domain $domains {
  set entries [lmap entry $flops {
    if {[lindex $entry 0] eq $domain} { set entry } else { continue }
  }]
  lappend ordered {*}[serpentine $entries $band_height]
}

# STITCHING
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set latch_master [find_master DLLx1_ASAP7_75t_R]
set total [llength $ordered]
set report [open $flow_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %7s %8s  %s" chain length lockups clocks]
set chain_file [open $flow_dir/scan_chains.txt w]
set lockups 0
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set members [lrange $ordered $start [expr {$end - 1}]]
  set start $end

  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_root ""
  set previous_inst ""
  set chain_lockups 0
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  foreach entry $members {
    lassign $entry root x y inst
    if {$previous_root ne "" && $root ne $previous_root} {
      # Lockup latch on the launching flop's clock, open while it is low.
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [output_net $latch Q]
      puts $chain_file "lockup [$latch getName]"
      incr chain_lockups
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    puts $chain_file "flop [$inst getName] $root"
    set previous_net [output_net $inst QN]
    set previous_root $root
    set previous_inst $inst
  }

  # scan_out leaves its tie cell for the chain's last output.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [lmap iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $loads] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set clocks [lsort -unique [lmap entry $members {lindex $entry 0}]]
  puts $report [format "%-6d %7d %8d  %s" $chain [llength $members] $chain_lockups $clocks]
}
close $chain_file
close $report
puts "SCAN stitched $total flops into $chain_count chains with $lockups lockup latches"

# LEGALIZATION AND REPAIR
# The new SI and port nets are short except at the chain ends, which repair_design
# buffers; scan_en is released as at global placement.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
report_design_area
save_stage 5_3_scan_stitch
