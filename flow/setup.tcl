set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

source $platform/liberty_suppressions.tcl

# SLOW CORNER
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Cells that the platform bars, and DFFHQx4, which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

proc load_stage {name} {
  global flow_dir platform dont_use_cells
  read_db $flow_dir/$name.odb
  read_sdc flow/rtg_func.sdc
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells $dont_use_cells]

  # Signals route on M2 to M7, clocks on M4 to M7.
  set_routing_layers -signal M2-M7
  set_routing_layers -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}
