set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage 7_3_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS ROUTED AGAIN
# The sign-off's routing check of run R17 found one M3 corner spacing, 18 by 17 nm,
# between net17170 and tracker_banks[3].gbn/_0219_ at (44.451, 55.058) um. The
# router's own check passes it, so routing the net again alone would draw it the
# same way. The short net is therefore routed again with its old M3 track blocked
# beside the corner, from 38 nm above the next net's wire end on that track. Each
# entry is a net as the database names it, a layer and the blocked box in um.
set reroutes {
  {{tracker_banks\[3\].gbn/_0219_} M3 {44.424 55.010 44.442 55.180}}
}

global_route -start_incremental
set obstructions {}
foreach reroute $reroutes {
  lassign $reroute net_name layer_name box
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $net_name"
  }
  odb::dbWire_destroy [$net getWire]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lappend obstructions [odb::dbObstruction_create $block $layer {*}[lmap value $box {expr {round($value * $dbu)}}]]
}
global_route -end_incremental

# DETAILED ROUTE
set drc_report $flow_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# CHECKS
# Every listed net is routed again and the router ends with no marker. The blocked
# boxes keep the new wires off the old corner; the sign-off's routing check judges
# the result.
foreach reroute $reroutes {
  set net_name [lindex $reroute 0]
  if {[[$block findNet $net_name] getWire] eq "NULL"} {
    error "$net_name is not routed again"
  }
}
set stream [open $drc_report]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
if {$markers} {
  error "$markers router markers after routing [llength $reroutes] nets again (see $drc_report)"
}
puts "ECO ROUTE: [llength $reroutes] nets routed again, no router marker"

check_antennas -report_file $flow_dir/reports/eco_route_antennas.txt
save_stage 7_4_eco_route
