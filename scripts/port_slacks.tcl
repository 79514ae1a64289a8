# PORT GROUPS
# The interfaces of the SDC. Every port but the clocks falls in exactly one.
proc port_group {name} {
  foreach {pattern group} {rx_axis_* rx_axis tx_axis_* tx_axis s_axil_* s_axil irq irq rst_n rst_n scan_* scan} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  error "port $name is in no group"
}

# Worst slack of the paths from an input or to an output; none where no path is
# constrained. A port's own slack property is not used: OpenSTA gives a figure
# for ports with no constrained path.
proc port_slack {port direction path_delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst none
  foreach end [find_timing_paths $option $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.4f $worst]
}

# Slowest transition that the port puts on the cells it drives, or that reaches it.
proc port_transition {port direction} {
  set pins [list $port]
  if {$direction eq "input"} {
    set pins [lmap pin [get_fanout -from $port -pin_levels 1 -flat -trace_arcs all] {
      if {[$pin is_top_level_port]} { continue } else { set pin }
    }]
  }
  set worst 0.0
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return [format %.4f $worst]
}

# SLACK FIGURES
# One line for each figure, in ps: wns and tns for setup and hold; each clock with
# the latest and earliest arrival given for it; each port with its group,
# direction, worst setup and hold slack and transition.
proc write_slack_figures {path {clock_arrivals {}}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stream [open $path w]
  puts $stream [format "wns setup %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $stream [format "wns hold %.4f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $stream [format "tns setup %.4f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $stream [format "tns hold %.4f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  dict for {clock arrivals} $clock_arrivals {
    puts $stream [format "clock %s %.4f %.4f" $clock {*}$arrivals]
  }
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      continue
    }
    if {$direction ni {input output}} {
      error "port $name is $direction"
    }
    puts $stream "port $name [port_group $name] $direction [port_slack $port $direction max]\
      [port_slack $port $direction min] [port_transition $port $direction]"
  }
  close $stream
}
