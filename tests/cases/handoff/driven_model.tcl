# Usage: PLATFORM_DIR=tech FLOW_DIR=flow HANDOFF_DIR=dir CASE_DIR=dir openroad -exit driven_model.tcl
# Bad input for scripts/check_timing_model.py: the SS libraries written by
# flow/handoff_liberty.tcl from a copy of the hand-off SDC whose set_driving_cell
# lines are indented past the session's filter, so that the clock port's driver is
# counted into every arc.
set case_dir $::env(CASE_DIR)
file mkdir $case_dir
set stream [open $::env(HANDOFF_DIR)/rtg_func.sdc]
set constraints [read $stream]
close $stream
if {![regsub -all -line {^set_driving_cell } $constraints { set_driving_cell } constraints]} {
  error "no set_driving_cell in $::env(HANDOFF_DIR)/rtg_func.sdc"
}
set stream [open $case_dir/rtg_func.sdc w]
puts -nonewline $stream $constraints
close $stream
file delete $case_dir/rtg_ss.spef
file link -symbolic $case_dir/rtg_ss.spef [file normalize $::env(HANDOFF_DIR)/rtg_ss.spef]

set ::env(HANDOFF_DIR) $case_dir
set ::env(HANDOFF_WORK) $case_dir/work
set ::env(HANDOFF_CORNER) SS
source flow/handoff_liberty.tcl
