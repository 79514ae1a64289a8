# One corner and one mode a session, with parasitics extracted from the routed
# database: with several corners loaded, clock latencies mix them.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set stage_corners [list $corner]
set ::clock_tree_built 1
source flow/setup.tcl

read_db $flow_dir/6_final.odb
source $platform/setRC.tcl
set name final_${mode}_[string tolower $corner]

# PARASITICS
# extract_parasitics fills only the database's RC network, and the timer sees none
# of it: write it as SPEF and read that back. The SDC measures clock arrivals for
# its port budgets, so the SPEF is read before it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$name.spef
read_spef $flow_dir/$name.spef

# UNANNOTATED DRIVERS
# A driver may stay unannotated only where its net has no wire by construction: a
# cell output on no net (the clock tree's dummy loads) or a net with no load. Any
# other unannotated driver, and any partly annotated one, stops the report. The
# timer lists each driver indented by one space and, under a partly annotated
# driver, its loads without parasitics indented by two.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]
set listed [dict create]
set missed [dict create]
set section ""
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set expected $section $count
    dict set listed $section {}
    set driver ""
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    dict lappend listed $section $driver
  } elseif {$section eq "partially unannotated" && $driver ne "" && [regexp {^  +(\S+)$} $line -> load]} {
    dict lappend missed $driver $load
  } else {
    error "report_parasitic_annotation: cannot read \"$line\""
  }
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $listed $section]} {
    error "report_parasitic_annotation gave no count of $section drivers"
  }
  if {[llength [dict get $listed $section]] != [dict get $expected $section]} {
    error "report_parasitic_annotation counts [dict get $expected $section] $section drivers and lists\
      [llength [dict get $listed $section]]"
  }
}
set partial [dict get $listed {partially unannotated}]
if {[llength $partial]} {
  set driver [lindex $partial 0]
  set loads [expr {[dict exists $missed $driver] ? [join [dict get $missed $driver] {, }] : "no listed load"}]
  error "[llength $partial] drivers partially annotated, the first $driver with no parasitics to $loads"
}

set block [ord::get_db_block]
set report_dir $flow_dir/reports
set reasons [dict create]
set faults {}
set listing [open $report_dir/${name}_unannotated.txt w]
foreach pin_name [dict get $listed unannotated] {
  if {[string first / $pin_name] < 0} {
    set term [$block findBTerm $pin_name]
    set kind "input port"
  } else {
    set term [$block findITerm $pin_name]
    set kind "cell output"
  }
  if {$term eq "NULL"} {
    error "unannotated driver $pin_name is not in the database"
  }
  set cell [expr {$kind eq "input port" ? "port" : [[[$term getInst] getMaster] getName]}]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set reason "$kind on no net"
  } elseif {[$net getWire] ne "NULL"} {
    set reason "$kind with a routed wire"
    lappend faults $pin_name
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set reason "$kind with loads and no wire"
    lappend faults $pin_name
  } else {
    set reason "$kind driving no load"
  }
  puts $listing "$pin_name $cell: $reason"
  dict incr reasons $reason
}
close $listing
if {[llength $faults]} {
  error "[llength $faults] unannotated drivers have a wire or a load, the first [lindex $faults 0]\
    (all in $report_dir/${name}_unannotated.txt)"
}

read_sdc flow/rtg_$mode.sdc

set summary [open $report_dir/$name.txt w]
puts $summary "mode $mode, corner $corner, parasitics extracted from the routed database"
puts $summary "parasitics: [llength [dict get $listed unannotated]] drivers unannotated, none with a wire or a load"
dict for {reason count} $reasons {
  puts $summary "parasitics: $count unannotated, $reason"
}

# SLACK
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# INSERTION DELAY AND SKEW
# Mean arrival of each tree at its registers, the spread about it, and the
# spread at the registers on port paths, which the port budgets count from.
set port_register_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set inst [[$path pin] instance]
  foreach pin [get_pins -quiet -of_objects [get_cells [get_full_name $inst]] -filter "is_clock==1"] {
    lappend port_register_pins [get_full_name $pin]
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [[[$path path] start_path] pin]
  if {[$start instance] ne "NULL"} {
    lappend port_register_pins [get_full_name $start]
  }
}
set port_register_pins [lsort -unique $port_register_pins]

# The sign-off's own measure of each register's latency, midway between early
# and late, from the SDC's helper.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk cfg_clk} {
  set times [dict create]
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner_name seconds} $corners {
      dict set times [get_full_name $pin] [sta::time_sta_ui $seconds]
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
# Register and latch clock pins are also given on their own: the clock tree
# targets 60 ps there at TT.
set worst_slew 0.0
set worst_pin ""
set worst_register_slew 0.0
set worst_register_pin ""
set register_pins 0
foreach pin_name $clock_pins {
  set slew [get_property [get_pins $pin_name] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin_name
  }
  set master [[[$block findITerm $pin_name] getInst] getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    incr register_pins
    if {$slew > $worst_register_slew} {
      set worst_register_slew $slew
      set worst_register_pin $pin_name
    }
  }
}
puts $summary [format "clock path: %d load pins, worst slew %.1f ps at %s" [llength $clock_pins] $worst_slew $worst_pin]
puts $summary [format "clock path: %d register clock pins, worst slew %.1f ps at %s" $register_pins \
  $worst_register_slew $worst_register_pin]

# CLOCK CROSSINGS
# Worst slack of the paths between the two clocks inside the block, port paths
# left out, since the chip times those through the Liberty model. An offset of
# cfg_clk against core_clk at the pins moves each figure by the offset, one way
# for setup and the other for hold, so the smallest pair bounds the offset that
# the block tolerates.
proc crossing_slack {from to path_delay} {
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $path_delay \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set start [[[$end path] start_path] pin]
    if {![$start is_top_level_port] && ![[$end pin] is_top_level_port]} {
      return [sta::time_sta_ui [$end slack]]
    }
  }
  return ""
}
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach path_delay {max min} check {setup hold} {
    set slack [crossing_slack $from $to $path_delay]
    dict set crossings $from $check $slack
    puts $summary [expr {$slack eq "" ? "crossing $from to $to: no $check path between registers" :
      [format "crossing %s to %s: %s WNS %.1f ps between registers" $from $to $check $slack]}]
  }
}
foreach {direction first second} {late {core_clk hold} {cfg_clk setup} early {core_clk setup} {cfg_clk hold}} {
  set bounds {}
  foreach pair [list $first $second] {
    set slack [dict get $crossings {*}$pair]
    if {$slack ne ""} {
      lappend bounds $slack
    }
  }
  if {![llength $bounds]} {
    error "no path between core_clk and cfg_clk bounds a $direction offset"
  }
  puts $summary [format "crossing: cfg_clk %s against core_clk at the pins up to %.1f ps" $direction \
    [tcl::mathfunc::min {*}$bounds]]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/${name}_hold.rpt

# MACRO CHECKS
# The setup and hold requirement at the register file macro input with the least
# slack of each kind, as timed, and again with the check derate set to 1. This
# changes the SDC's derate, so it comes last.
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {![get_property $pin is_clock]} {
        lappend macro_inputs $pin
      }
    }
  }
}
if {![llength $macro_inputs]} {
  error "no register file macro inputs found"
}
set macro_ends {}
foreach path_delay {max min} {
  set ends [find_timing_paths -to $macro_inputs -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $path_delay path ends at a register file macro input"
  }
  set end [lindex $ends 0]
  lappend macro_ends $path_delay [get_full_name [$end pin]] [sta::time_sta_ui [$end margin]]
}
set macro_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.0 -cell_check $macro_cells
set_timing_derate -early 1.0 -cell_check $macro_cells
foreach {path_delay pin_name margin} $macro_ends check {setup hold} {
  set end [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay $path_delay] 0]
  set library [sta::time_sta_ui [$end margin]]
  puts $summary [format "macro %s check: %.1f ps at %s, %.1f ps without the check derate (x%.3f)" $check \
    $margin $pin_name $library [expr {$margin / $library}]]
}
close $summary
puts [exec cat $report_dir/$name.txt]
