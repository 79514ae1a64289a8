set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage 6_2_cts_setup
# Clock wires on M5, as the tree was built. load_stage reads the platform's clock
# resistance, 2.7 times M5's, which made the repair see the core_clk tree 73 ps
# later at FF than the routed tree of run R12 and insert hold buffers for skew
# that the routed tree does not have.
set_wire_rc -clock -layer M5
release_scan_enable

# PORT BUFFERS
# Each data port meets one buffer, so that the chip sees one load and one drive
# at every pin. buffer_ports leaves the clock ports to the tree. The port nets are
# kept from repair, which would otherwise fold the buffers back into the logic.
set block [ord::get_db_block]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
detailed_placement

# HOLD REPAIR
# Both corners: the fast one sets hold. The margin covers the sign-off's
# extraction, which read hold 12 ps worse than the global route estimate on R5.
estimate_parasitics -placement
# Hold repair may use the kit's delay cells, which the platform's *xp* pattern bars.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# REPORTS
set summary [open $flow_dir/reports/cts_summary.txt w]
foreach corner {SS FF} {
  foreach clock {core_clk cfg_clk} {
    puts $summary [format "%s %s mean arrival %.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
  }
}
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_clock_skew > $flow_dir/reports/cts_skew.rpt
puts [exec cat $flow_dir/reports/cts_summary.txt]

global_connect
report_design_area
save_stage 6_3_cts_repair
