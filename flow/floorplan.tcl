source flow/setup.tcl

read_lef $platform/lef/asap7_tech_m7.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(SYNTH_NETLIST)
link_design rtg
read_sdc flow/rtg_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The outline was fixed at RTL freeze: standard cells plus macros filled 46% of
# the core less the keep-out, at 1.4:1, on the frozen netlist. It stays as it is
# when the netlist changes; R7 sized it afresh from its own netlist and grew the
# die to 44,149 um2, over the 43,882 um2 of the freeze.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_height 0.270
set site_width 0.054
set core_height 173.340
set core_width 242.676
set keepout_side [expr {round($core_height / 4 / $row_height) * $row_height}]

# Pins sit in the margin, clear of the straps, which end at the core edge.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, keep-out %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $keepout_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# KEEP-OUT
# South-east corner of the core, extended over the margin to the die edge.
set keepout [list [expr {$core_x1 - $keepout_side}] 0 $die_width [expr {$core_y0 + $keepout_side}]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Rows are cut short at the keep-out's west edge, so it holds no cell and no rail.
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  if {$row_y0 >= $keepout_y1 - 0.001} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set sites [expr {int(round(($keepout_x0 * $dbu - $origin_x) / ($site_width * $dbu)))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [expr {round($site_width * $dbu)}]
}

set placement_blockage [odb::dbBlockage_create $block \
  [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
  [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]

# Signal routing is blocked on every layer. M7 gets its blockage after the grid is
# drawn, because only M7 power straps may cross the keep-out. The blockages stop
# 54 nm short of the north edge, where the rail of the first row above runs.
set tech [ord::get_db_tech]
set rail_clearance 0.054
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round(($keepout_y1 - $rail_clearance) * $dbu)}]
}

# MACROS AND PINS
source flow/macros.tcl
source flow/pins.tcl

# TAPS
cut_rows -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

report_design_area
save_stage 2_floorplan
