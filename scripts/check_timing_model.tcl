# Usage: PLATFORM_DIR=tech CHECK_MODEL=rtg_ss.lib CHECK_MODEL_MIN=rtg_ss_min.lib CHECK_WORK=dir
#   CHECK_DRIVERS=sdc|none CHECK_FIGURES=model.txt sta -no_init -exit scripts/check_timing_model.tcl
# CHECK_WORK holds what scripts/check_timing_model_flat.tcl wrote for the same CHECK_DRIVERS.
set work_dir $::env(CHECK_WORK)
set drivers $::env(CHECK_DRIVERS)
source scripts/port_slacks.tcl

# The port driver is the kit's, from the file that the flat side read first.
read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*]] 0]
read_liberty -max $::env(CHECK_MODEL)
read_liberty -min $::env(CHECK_MODEL_MIN)
read_verilog $work_dir/model_top_$drivers.v
link_design rtg_model_top
read_sdc $work_dir/compare_$drivers.sdc

# The model's clock pins stand where the flat side has its reference registers.
sta::worst_slack_cmd max
set clock_arrivals [dict create]
foreach clock [all_clocks] {
  set pin [get_pins hard_block/[get_full_name [get_property $clock sources]]]
  dict set clock_arrivals [get_full_name $clock] [list [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
}
write_slack_figures $::env(CHECK_FIGURES) $clock_arrivals
