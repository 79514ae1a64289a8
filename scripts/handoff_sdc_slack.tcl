# Usage: PLATFORM_DIR=tech FLOW_DIR=flow CHECK_SDC=file.sdc CHECK_SPEF=rtg_ss.spef CHECK_FIGURES=out.txt
#   openroad -exit scripts/handoff_sdc_slack.tcl
# Times the final layout at SS with one SDC, for the comparison in scripts/check_handoff_sdc.py.
set stage_corners {SS}
set ::clock_tree_built 1
source flow/setup.tcl
source scripts/port_slacks.tcl

read_db $flow_dir/6_final.odb
read_spef $::env(CHECK_SPEF)

# A name that matches nothing is only a warning to read_sdc, so any message fails.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  puts "FAIL sdc_read: $::env(CHECK_SDC): [lindex [split $messages "\n"] 0]"
  exit 1
}

write_slack_figures $::env(CHECK_FIGURES)
