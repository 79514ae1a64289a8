# One corner a session, read as the final reports read it.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set stage_corners [list $corner]
source flow/setup.tcl

read_db $flow_dir/6_final.odb
source $platform/setRC.tcl

# PARASITICS
# The kit's extraction rules hold a single RC corner, so the three files carry the
# same parasitics. Each is still extracted in its own corner's session, as sign-off
# does, so that a kit with corner rules needs only a new model index here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $handoff_dir
write_spef $handoff_dir/rtg_[string tolower $corner].spef
