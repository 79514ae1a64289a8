source flow/setup.tcl
load_stage 5_1_global_place

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_stage 5_2_detail_place
