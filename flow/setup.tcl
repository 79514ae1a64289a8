set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

source $platform/liberty_suppressions.tcl

# CORNERS
# Stages up to placement read the slow corner alone. From the clock tree on, a stage
# sets stage_corners to {SS FF} before sourcing this file, so that hold is repaired
# at the fast corner. The register file macros have one view, read for both.
if {![info exists stage_corners]} {
  set stage_corners {SS}
}
set lib_dir $platform/lib/NLDM
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
}
foreach corner $stage_corners {
  set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # The platform's view comes first by date; FF SIMPLE RVT has a later copy too.
      read_liberty {*}$corner_option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
  }
  read_liberty {*}$corner_option $lib_dir/fakeregfile_128x64.lib
}

# Cells that the platform bars, and DFFHQx4, which has no scan twin. The larger
# latches are barred so that repair keeps the lockup latches at DLLx1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DLLx2_ASAP7* DLLx3_ASAP7*}

proc load_stage {name} {
  global flow_dir platform dont_use_cells
  read_db $flow_dir/$name.odb
  source $platform/setRC.tcl
  read_sdc flow/rtg_func.sdc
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

# SCAN ENABLE IN REPAIR
# From the clock tree on, repair sees scan_en free, so that shift paths get hold
# repair. Its setup to the scan flops and clock gates is left out here: func holds
# scan_en at 0 by case analysis, and shift times it at 10 ns, where it has slack
# to spare. The sign-off SDCs carry no such exception.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

