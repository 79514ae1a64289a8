set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage 6_3_cts_repair
release_scan_enable

source flow/grid_end_caps.tcl

source flow/scheduler_mask_clocks.tcl
detailed_placement

# GLOBAL ROUTE
# Overflow stops the stage: detailed routing starts only from a clean global route.
# R5's detailed route left its markers on M2 and M3, which carried two thirds of
# the wire at the flat 0.25 of placement, so routing here reserves more of the
# lower layers and moves wire up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
pin_access
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTE PARASITICS
# Slew is repaired to 35% inside its limit and capacitance to 20%. On R9 this
# stage left no slew miss on global route wires, and the routed wires then put
# 14 pins up to 15% over the 320 ps limit at SS, the worst an INVx1 driving
# 98 um of wire at 22 fF against the 23 fF limit. On R13 a BUFx10 driving 80
# loads within 27 um read 239 ps on global route wires and 321 ps routed.
set slew_margin 35
set cap_margin 20
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Setup repair works on the worst paths only here: the clock tree stage has
# repaired every endpoint, and a pass over all of them on global route
# parasitics takes most of the stage's time at this size.
repair_timing -setup -repair_tns 0
# Hold repair may use the kit's delay cells, which the platform's *xp* pattern bars.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
# Delay cells drive weakly, and on R7 the routed block had 9 pins over the 320 ps
# slew limit behind hold buffers, so slew and capacitance are repaired again. This
# pass keeps the margin of 20%, so that it leaves the new hold buffers as they are.
repair_design -slew_margin 20 -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
check_placement -verbose

# ANTENNAS
# The M1 to M7 technology LEF carries no antenna rules, so this check reads
# nothing; it stays in the flow for a technology that has them.
check_antennas -report_file $flow_dir/reports/global_route_antennas.txt

# REPORTS
estimate_parasitics -global_routing
set summary [open $flow_dir/reports/global_route_summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "max slew misses %d" [sta::max_slew_violation_count]]
puts $summary [format "scheduler mask clock buffers %d" $mask_skew_count]
close $summary
puts [exec cat $flow_dir/reports/global_route_summary.txt]

global_connect
report_design_area
save_stage 7_1_global_route
