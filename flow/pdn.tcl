source flow/setup.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M7 STRAPS
# M7 straps: 0.544 um every 7.2 um per net, closer than the 8 um bump pads so that
# each pad lands on a strap of its net. M1 rails join them by via stacks.
# The kit's V6 rule needs 45 nm between cuts, wider than pdngen's default arrays.
define_pdn_grid -name rails -voltage_domains CORE -pins M7
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M7 -width 0.544 -spacing 3.056 -pitch 7.2 -offset 1.8
add_pdn_connect -grid rails -layers {M1 M7} -cut_pitch {0.078 0.078}
pdngen

# M6 STRAPS
# pdngen cannot stack M1 to M7 through an M6 strap, and trims M6 straps that a later
# pass adds, so the straps are drawn here and joined to M7 below. Each strap is
# centred on a rail of its own net, so the stacks of the rails on either side stay
# 108 nm clear of it. Straps are 0.288 um every 4.32 um per net and stop at the
# keep-out.
set core [$block getCoreArea]
set m6 [$tech findLayer M6]
set strap_half_width [expr {round(0.144 * $dbu)}]
set strap_pitch [expr {round(4.32 * $dbu)}]
set rail_pitch [expr {round(0.27 * $dbu)}]
if {[llength [$block getBlockages]] != 1} {
  error "expected the keep-out as the only placement blockage"
}
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_x0 [$keepout xMin]
set keepout_y1 [$keepout yMax]

proc rail_net_at {y} {
  global block
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M1" && [$sbox yMin] <= $y && [$sbox yMax] >= $y} {
          return $name
        }
      }
    }
  }
  return ""
}

foreach {name first_rail} {VDD 5 VSS 12} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  for {set y [expr {[$core yMin] + $first_rail * $rail_pitch}]} {$y + $strap_half_width < [$core yMax]} {incr y $strap_pitch} {
    if {[rail_net_at $y] ne $name} {
      error "M6 strap of $name at y [expr {$y / double($dbu)}] is not over a rail of its net"
    }
    set x1 [expr {$y - $strap_half_width < $keepout_y1 ? $keepout_x0 : [$core xMax]}]
    odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $strap_half_width}] $x1 [expr {$y + $strap_half_width}] STRIPE
    incr count
  }
  puts "M6 straps $name $count"
}

# MACRO GRID
# A local M5 grid over each register file picks up its M4 stripes and joins M6.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.6 -pitch 1.92 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
pdngen

# M6 TO M7
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# KEEP-OUT ON M7
# Signals are kept off M7 over the keep-out too, now that the straps are drawn.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_create $block [$tech findLayer M7] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
