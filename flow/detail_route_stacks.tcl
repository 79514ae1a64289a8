# The areas of the removed supply stacks checked again on the saved database.
# CHECK_DATABASE names another database for the bad-input case.
set flow_dir $::env(FLOW_DIR)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$flow_dir/7_2_detail_route.odb"}]
set after_name [file rootname [file tail $database]]
read_db $database

proc read_markers {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set markers {}
  foreach {match type sources box} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    lappend markers [list $type $sources $box]
  }
  if {[regexp -all {violation type:} $text] != [llength $markers]} {
    error "unparsed marker in $path"
  }
  return $markers
}

set stream [open $flow_dir/reports/detail_route_stacks.txt]
set stacks [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
set index 0
foreach stack $stacks {
  incr index
  lassign $stack net_name x y area type sources box
  set before [read_markers $flow_dir/reports/detail_route_stack_${index}_before.rpt]
  set after_report $flow_dir/reports/detail_route_stack_${index}_$after_name.rpt
  drt::check_drc_cmd $after_report {*}$area stack_${index}_after
  foreach found [read_markers $after_report] {
    if {$found ni $before || $found eq [list $type $sources $box]} {
      error "after removing the $net_name stack at $x $y, the check shows: $found"
    }
  }
  puts "SUPPLY STACK $index ($net_name at $x $y): its marker is gone; markers in the area: [llength $before]\
    before, [llength [read_markers $after_report]] after"
}
puts "SUPPLY STACKS checked: $index"
