# Usage: PLATFORM_DIR=build/tech/asap7 FLOW_DIR=build/flow TIMING_DATABASE=6_final.odb TIMING_SPEF=final_func_ss.spef PIN_LIST=pins.txt PIN_TIMING=pins.tsv GATE_CHECKS=gate_checks.txt openroad -no_init -exit scripts/held_registers/enable_timing.tcl

# FINAL DATABASE AT SS
set stage_corners {SS}
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(TIMING_DATABASE)
read_spef $::env(TIMING_SPEF)
read_sdc flow/rtg_func.sdc

# PINS
set pins_file [open $::env(PIN_LIST)]
set out [open $::env(PIN_TIMING) w]
puts $out "pin\tarrival_rise_ps\tarrival_fall_ps\tslack_ps"
while {[gets $pins_file name] >= 0} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    puts $out "$name\tmissing\tmissing\tmissing"
    continue
  }
  puts $out [join [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
    [get_property $pin slack_max]] \t]
}
close $pins_file
close $out

# CLOCK GATES
sta::redirect_file_begin $::env(GATE_CHECKS)
foreach gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  report_checks -to [get_pins [get_full_name $gate]/ENA] -format full_clock_expanded -digits 1
}
sta::redirect_file_end
