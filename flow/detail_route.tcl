set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage 7_1_global_route

# DETAILED ROUTE
# The guides come with the database from the global route stage, and the layers
# from set_routing_layers in the stage setup.
detailed_route -output_drc $flow_dir/reports/detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# ANTENNAS
check_antennas -report_file $flow_dir/reports/detail_route_antennas.txt

save_stage 7_2_detail_route
