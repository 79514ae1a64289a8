source flow/setup.tcl
load_stage 5_2_detail_place
estimate_parasitics -placement

set report_dir $flow_dir/reports
set summary [open $report_dir/place_timing.txt w]

# WORST AND TOTAL SLACK
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $summary [format "mode func, corner SS, parasitics from placement"]
puts $summary [format "setup WNS %.1f ps" [sta::time_sta_ui $wns]]
puts $summary [format "setup TNS %.1f ps" [sta::time_sta_ui $tns]]
puts $summary [format "hold WNS %.1f ps (before clock tree, ideal clocks)" [sta::time_sta_ui $hold]]

# WORST PATHS
# Pins run from the endpoint back through the clock network; stages are the cells
# between the launching and the capturing pin.
proc unit_of {name} {
  return [lindex [split [string map {/ .} $name] .] 0]
}

proc path_line {end} {
  set pins [lmap pin [[$end path] pins] {
    if {[sta::is_clock $pin]} { continue } else { set pin }
  }]
  set start_pin [[[$end path] start_path] pin]
  set end_pin [lindex $pins 0]
  set edges {}
  foreach pin [list $start_pin $end_pin] {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      lappend edges [get_full_name $inst]
    }
  }
  set cells {}
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst ne "NULL" && [get_full_name $inst] ni $edges} {
      lappend cells [get_full_name $inst]
    }
  }
  return [format "%9.1f %6d  %-60s %s" [sta::time_sta_ui [$end slack]] [llength [lsort -unique $cells]] \
    [get_full_name $start_pin] [get_full_name $end_pin]]
}

# One path per endpoint, so that a wide bus does not fill the list with its own bits.
puts $summary ""
puts $summary "worst endpoints"
puts $summary [format "%9s %6s  %-60s %s" slack stages startpoint endpoint]
foreach end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0] {
  puts $summary [path_line $end]
}

# FAILING ENDPOINTS BY UNIT
set by_unit [dict create]
set worst_by_unit [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [unit_of [get_full_name [$end pin]]]
  dict incr by_unit $unit
  if {![dict exists $worst_by_unit $unit] || [$end slack] < [[dict get $worst_by_unit $unit] slack]} {
    dict set worst_by_unit $unit $end
  }
}
puts $summary ""
puts $summary "failing endpoints and worst path by unit"
puts $summary [format "%-16s %9s %9s %6s  %-60s %s" unit endpoints slack stages startpoint endpoint]
dict for {unit count} $by_unit {
  puts $summary [format "%-16s %9d %s" $unit $count [path_line [dict get $worst_by_unit $unit]]]
}
# CELLS
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary ""
puts $summary [format "standard cells %d without taps, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area

puts [exec cat $report_dir/place_timing.txt]
