# One corner a session: with several corners loaded, write_timing_model gives every
# view the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set stage_corners [list $corner]
source flow/setup.tcl

read_db $flow_dir/6_final.odb
set name [string tolower $corner]
read_spef $handoff_dir/rtg_$name.spef

# CONSTRAINTS
# The hand-off SDC without drivers, loads and derates. write_timing_model counts the
# clock port's driver into every arc, and sets loads and derates aside by itself;
# leaving them out also keeps the session in the model's conditions for the
# earliest clock-to-output below. The model carries no on-chip variation.
file mkdir $work_dir
set stream [open $handoff_dir/rtg_func.sdc]
set constraints [read $stream]
close $stream
regsub -all -line {^(set_driving_cell|set_load|set_timing_derate) .*$} $constraints {} constraints
set model_sdc $work_dir/rtg_func_model_$name.sdc
set stream [open $model_sdc w]
puts -nonewline $stream $constraints
close $stream
read_sdc $model_sdc

set written $work_dir/rtg_$name.lib.written
write_timing_model -library_name rtg_$name -cell_name rtg $written
set stream [open $written]
set model [read $stream]
close $stream
file delete $written

# EARLIEST CLOCK TO OUTPUT
# The command writes the latest path to each output only, which hides up to
# hundreds of ps of hold at the chip's inputs (the TX skid buffer's bypass). A
# second library, read as the min library, has each clocked output's arc shifted by
# the gap between the latest and earliest arrival. A second arc in one library
# does not serve: OpenSTA keeps one arc of each kind between two pins.
proc shift_values {group table offset} {
  set pattern [string map [list TABLE $table] {TABLE\([^)]*\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\("([^"]*)"\)}]
  if {![regexp -indices $pattern $group -> values]} {
    error "no $table table in a clock-to-output arc"
  }
  lassign $values first last
  set shifted [lmap value [split [string range $group $first $last] ,] {
    format %.5f [expr {[string trim $value] - $offset}]
  }]
  return [string replace $group $first $last [join $shifted ,]]
}

set early $model
set arcs 0
set widest 0.0
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {[get_property $port direction] ne "output"} {
    continue
  }
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set offsets {}
    foreach transition {rise fall} {
      set arrivals {}
      foreach path_delay {max min} {
        foreach end [find_timing_paths -from $clock -${transition}_to $port -path_delay $path_delay \
            -group_path_count 1 -endpoint_path_count 1] {
          lappend arrivals [sta::time_sta_ui [$end data_arrival_time]]
        }
      }
      if {[llength $arrivals] == 1 || [llength $arrivals] > 2} {
        error "$port_name from $clock_name: [llength $arrivals] clocked paths for a $transition"
      }
      # Setup and hold can launch from edges a period apart on a path between clocks.
      if {[llength $arrivals] == 2} {
        set period [sta::time_sta_ui [$clock period]]
        set offset [expr {fmod([lindex $arrivals 0] - [lindex $arrivals 1], $period)}]
        if {$offset < 0} {
          set offset [expr {$offset + $period}]
        }
        if {$offset > $period / 2} {
          error "$port_name from $clock_name: latest and earliest arrivals [join $arrivals { and }] ps"
        }
        lappend offsets $offset
      }
    }
    if {![llength $offsets]} {
      continue
    }
    if {[llength $offsets] != 2} {
      error "$port_name from $clock_name has a clocked path for one transition only"
    }
    lassign $offsets rise_offset fall_offset

    set pin_start [string first "\n    pin(\"$port_name\") \{\n" $early]
    set pin_end [string first "\n    \}\n" $early $pin_start]
    if {$pin_start < 0 || $pin_end < 0} {
      error "model has no pin $port_name"
    }
    set pin_text [string range $early $pin_start $pin_end]
    set pattern [string map [list CLOCK $clock_name] \
      {\n      timing\(\) \{\n        related_pin : "CLOCK";\n        timing_type : rising_edge;\n.*?\n      \}}]
    if {![regexp -indices $pattern $pin_text group_range]} {
      error "model has no clock-to-output arc from $clock_name to $port_name"
    }
    lassign $group_range group_first group_last
    set group [string range $pin_text $group_first $group_last]
    set earliest [shift_values [shift_values $group cell_rise $rise_offset] cell_fall $fall_offset]
    set pin_text [string replace $pin_text $group_first $group_last $earliest]
    set early [string replace $early $pin_start $pin_end $pin_text]
    incr arcs
    set widest [expr {max($widest, $rise_offset, $fall_offset)}]
  }
}

# LEAKAGE
# The register file macros have a typical view only, read at every corner.
sta::redirect_string_begin
report_power -digits 6
set power_report [sta::redirect_string_end]
if {![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)\s+\S+} $power_report -> macro_leakage]
    || ![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power_report -> total_leakage]} {
  error "report_power gave no Macro and Total leakage lines"
}

# PORTS ON MACRO PATHS
# A port whose arc passes through a register file macro rests on its typical view.
set macro_inputs {}
set macro_outputs {}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend macro_inputs $pin
    } else {
      lappend macro_outputs $pin
    }
  }
}
if {![llength $macro_inputs] || ![llength $macro_outputs]} {
  error "no register file macro pins found"
}
set macro_ports {}
foreach pin [get_fanin -to $macro_inputs -startpoints_only -flat -trace_arcs all] {
  if {[$pin is_top_level_port]} {
    lappend macro_ports [get_full_name $pin]
  }
}
foreach pin [get_fanout -from $macro_outputs -endpoints_only -flat -trace_arcs all] {
  if {[$pin is_top_level_port]} {
    lappend macro_ports [get_full_name $pin]
  }
}
set macro_ports [lsort -unique $macro_ports]

# LIBRARIES
# The comment carries the estimate. The command writes the summed cell area with no
# semicolon; the block's area is its outline.
proc write_library {text library comment area leakage_pw macro_ports supplies path} {
  if {![regsub -line {^library \(\S+\) \{$} $text "library ($library) \{" text]} {
    error "model has no library line"
  }
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);$} $text -> voltage]} {
    error "model has no nominal voltage"
  }
  set voltage_maps ""
  dict for {supply type} $supplies {
    set level [expr {$type eq "primary_power" ? $voltage : 0.0}]
    append voltage_maps "  voltage_map ($supply, $level);\n"
    set pattern [string map [list SUPPLY $supply] {\n    pin\("SUPPLY"\) \{\n      direction : \w+;\n      capacitance : [0-9.]+;\n    \}}]
    set pg_pin "\n    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
    if {![regsub $pattern $text $pg_pin text]} {
      error "model has no pin for the supply $supply"
    }
  }
  regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n$voltage_maps" text
  if {![regsub -line {^(\s*comment\s*:\s*)"";$} $text "\\1\"$comment\";" text]} {
    error "model has no library comment line"
  }
  set area_lines [format "\\1area : %.3f;\n\\1cell_leakage_power : %.1f;" $area $leakage_pw]
  if {![regsub -line {^(\s*)area : [0-9.]+\s*$} $text $area_lines text]} {
    error "model has no area line"
  }
  foreach port $macro_ports {
    set pin_start [string first "\n    pin(\"$port\") \{\n" $text]
    if {$pin_start < 0} {
      error "model has no pin $port"
    }
    set text [string replace $text $pin_start $pin_start "\n    /* estimate: passes through a register file macro */\n"]
  }
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# The netlist's supply ports come out as signal inputs; they become pg_pins.
set block [ord::get_db_block]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  switch [$bterm getSigType] {
    POWER { dict set supplies [$bterm getName] primary_power }
    GROUND { dict set supplies [$bterm getName] primary_ground }
  }
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set leakage_pw [expr {$total_leakage * 1e12}]
set estimate [format "Estimate: leakage includes the %d register file macros at their typical-only value\
  (%.1f of %.1f uW)" $macro_count [expr {$macro_leakage * 1e6}] [expr {$total_leakage * 1e6}]]
if {[llength $macro_ports]} {
  append estimate ", and so do the arcs of [llength $macro_ports] ports, each marked."
} else {
  append estimate "; no port arc passes through a register file macro."
}
set origin "Bluethroat-RTG functional mode at $corner, from the routed block with extracted parasitics,\
  without on-chip variation."
write_library $model rtg_$name [format "%s Clock-to-output arcs are the latest paths: read rtg_%s_min.lib as\
  the min library, since the earliest are up to %.1f ps sooner. %s" $origin $name $widest $estimate] \
  $area $leakage_pw $macro_ports $supplies $handoff_dir/rtg_$name.lib
write_library $early rtg_${name}_min [format "%s Clock-to-output arcs are the earliest paths, for min analysis\
  with rtg_%s.lib as the max library. %s" $origin $name $estimate] \
  $area $leakage_pw $macro_ports $supplies $handoff_dir/rtg_${name}_min.lib

puts [format "timing model %s: %d clock-to-output arcs, earliest up to %.1f ps before latest; %d ports on macro\
  paths; leakage %.1f uW of which macros %.1f uW; area %.3f um2" $corner $arcs $widest [llength $macro_ports] \
  [expr {$total_leakage * 1e6}] [expr {$macro_leakage * 1e6}] $area]
