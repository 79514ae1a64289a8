# Usage: PLATFORM_DIR=tech FLOW_DIR=flow CHECK_SDC=rtg_func.sdc CHECK_SPEF=rtg_ss.spef CHECK_WORK=dir
#   CHECK_DRIVERS=sdc|none CHECK_FIGURES=flat.txt openroad -exit scripts/check_timing_model_flat.tcl
set work_dir $::env(CHECK_WORK)
set drivers $::env(CHECK_DRIVERS)
if {$drivers ni {sdc none}} {
  error "CHECK_DRIVERS must be sdc or none"
}
set stage_corners {SS}
source flow/setup.tcl
source scripts/port_slacks.tcl

read_db $flow_dir/6_final.odb
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# The hand-off SDC with its derates left out, since the model carries none, and
# each port delay counted from the clock port: its reference pin's arrival is
# measured here and added, so the model side reads the same numbers. With
# CHECK_DRIVERS=none the ports are also left undriven, as the model was written.
set stream [open $::env(CHECK_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set base {}
set delays {}
foreach line $lines {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
      $line -> command value options reference ports]} {
    lappend delays [list $command $value $options $reference $ports]
  } elseif {[regexp {^set_(?:input|output)_delay } $line]} {
    error "port delay without a reference pin: $line"
  } elseif {[regexp {^(set_timing_derate|current_design) } $line]} {
    continue
  } elseif {$drivers eq "none" && [regexp {^set_driving_cell } $line]} {
    continue
  } else {
    lappend base $line
  }
}
if {![llength $delays]} {
  error "no port delays in $::env(CHECK_SDC)"
}
file mkdir $work_dir
set stream [open $work_dir/compare_base_$drivers.sdc w]
puts $stream [join $base "\n"]
close $stream
read_sdc $work_dir/compare_base_$drivers.sdc

# Arrivals need a timed graph: get_property alone crashes on an unbuilt one.
sta::worst_slack_cmd max
set numeric {}
set references [dict create]
foreach delay $delays {
  lassign $delay command value options reference ports
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
    error "port delay without a clock: $options"
  }
  if {[dict exists $references $clock] && [dict get $references $clock] ne $reference} {
    error "$clock has port delays from two reference pins"
  }
  dict set references $clock $reference
  set side [expr {[regexp {(^| )-min( |$)} $options] ? "min" : "max"}]
  if {![info exists arrival($reference,$side)]} {
    set arrival($reference,$side) [get_property [get_pins $reference] arrival_${side}_rise]
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  lappend numeric [format "%s %.4f %s %s" $command [expr {$value + $sign * $arrival($reference,$side)}] $options $ports]
}
set stream [open $work_dir/compare_delays_$drivers.sdc w]
puts $stream [join $numeric "\n"]
close $stream
read_sdc $work_dir/compare_delays_$drivers.sdc

set stream [open $work_dir/compare_$drivers.sdc w]
puts $stream [join [concat $base $numeric] "\n"]
close $stream
set clock_arrivals [dict create]
dict for {clock reference} $references {
  dict set clock_arrivals $clock [list $arrival($reference,max) $arrival($reference,min)]
  puts [format "%s reference %s: latest %.4f ps, earliest %.4f ps" $clock $reference $arrival($reference,max) \
    $arrival($reference,min)]
}

# MODEL NETLIST
# A top with the block's ports and one instance of the model cell.
set block [ord::get_db_block]
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base_name bit]} {
    set name $base_name
    set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
    dict set widths $name [expr {max($width, $bit + 1)}]
  } else {
    dict set widths $name 0
  }
  dict set directions $name [string tolower [$bterm getIoType]]
}
set stream [open $work_dir/model_top_$drivers.v w]
puts $stream "module rtg_model_top ([join [lsort [dict keys $widths]] {, }]);"
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $stream "  [dict get $directions $name] $range$name;"
}
puts $stream "  rtg hard_block ([join [lmap name [lsort [dict keys $widths]] {string cat .$name ($name)}] {, }]);"
puts $stream "endmodule"
close $stream

write_slack_figures $::env(CHECK_FIGURES) $clock_arrivals
puts "flat figures with port drivers $drivers: [llength $delays] port delays, [dict size $widths] ports"
