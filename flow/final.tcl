set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage 7_3_eco

# FILL
# Fillers only: decap cells added after routing can break spacing to the wires.
# Each threshold voltage needs fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# OUTPUTS
# The DEF feeds the GDS stream, the netlist the scan shift simulation.
save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
