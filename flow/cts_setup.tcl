# Setup repair reads the slow corner alone: with both corners loaded it made no
# progress past its first pass in 80 minutes at this size. Its iterations are
# bounded because WNS stopped improving after about 300 of them (R6: -123.5 ps
# at the start, -31.4 ps after 100, -25.0 ps after 289 and no better by 360).
# Global route and the ECO stage repair the rest.
set stage_corners {SS}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage 6_1_clock_tree
# Clock wires on M5, as the tree was built. load_stage reads the platform's clock
# resistance, 2.7 times M5's, which made the repair see the core_clk tree 73 ps
# later at FF than the routed tree of run R12 and insert hold buffers for skew
# that the routed tree does not have.
set_wire_rc -clock -layer M5
release_scan_enable

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_iterations 300 -verbose

set summary [open $flow_dir/reports/cts_setup_summary.txt w]
puts $summary [format "SS setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [exec cat $flow_dir/reports/cts_setup_summary.txt]

save_stage 6_2_cts_setup
