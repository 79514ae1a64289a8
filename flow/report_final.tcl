# One corner and one mode a session, with parasitics extracted from the routed
# database: with several corners loaded, clock latencies mix them.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set stage_corners [list $corner]
set ::clock_tree_built 1
source flow/setup.tcl

read_db $flow_dir/6_final.odb
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics
read_sdc flow/rtg_$mode.sdc

set block [ord::get_db_block]
set report_dir $flow_dir/reports
set name final_${mode}_[string tolower $corner]
set summary [open $report_dir/$name.txt w]
puts $summary "mode $mode, corner $corner, parasitics extracted from the routed database"

# SLACK
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# INSERTION DELAY AND SKEW
# Mean arrival of each tree at its registers, the spread about it, and the
# spread at the registers on port paths, which the port budgets count from.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lappend times [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

set port_register_pins {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach register [concat [all_fanout -from $port -endpoints_only -only_cells] \
      [all_fanin -to $port -startpoints_only -only_cells]] {
    foreach pin [get_pins -quiet -of_objects $register -filter "is_clock==1"] {
      lappend port_register_pins [get_full_name $pin]
    }
  }
}
set port_register_pins [lsort -unique $port_register_pins]

foreach clock {core_clk cfg_clk} {
  set times [dict create]
  foreach pin [sta::all_registers -clock_pins -clocks [sta::find_clock $clock]] {
    set time [arrival $pin]
    if {$time ne ""} {
      dict set times [get_full_name $pin] $time
    }
  }
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  puts $summary [format "%s: %d register clock pins, mean arrival %.1f ps, from %.1f to %.1f ps" $clock \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  set offsets {}
  foreach pin $port_register_pins {
    if {[dict exists $times $pin]} {
      lappend offsets [expr {[dict get $times $pin] - $mean}]
    }
  }
  if {[llength $offsets]} {
    puts $summary [format "%s: %d registers on port paths, from %.1f to %.1f ps about the mean" $clock \
      [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}
puts $summary [format "tree skew: core_clk mean minus cfg_clk mean %.1f ps" \
  [expr {[dict get $means core_clk] - [dict get $means cfg_clk]}]]

# CLOCK-PATH SLEW
# Every load pin on the clock network, followed from the ports through buffers
# and clock gates.
set clock_pins {}
set nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm cfg_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set worst_slew 0.0
set worst_pin ""
foreach name $clock_pins {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
puts $summary [format "clock path: %d load pins, worst slew %.1f ps at %s" [llength $clock_pins] $worst_slew $worst_pin]
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/${name}_hold.rpt
puts [exec cat $report_dir/$name.txt]
