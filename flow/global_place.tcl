source flow/setup.tcl
load_stage 4_scan

# Synthesis buffers go, so that repair_design buffers by the placed wires.
remove_buffers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR
# Functional mode holds scan_en by case analysis, and repair_design leaves a constant
# net unbuffered. It is released here so that its net to every scan flop gets a tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

report_design_area
save_stage 5_1_global_place
