# Usage: PLATFORM_DIR=tech FLOW_DIR=flow CHECK_CORNER=SS CHECK_SPEF=rtg_ss.spef CHECK_LIST=left_out.txt
#   openroad -exit scripts/check_handoff_spef.tcl
# Prints PASS or FAIL per rule and exits 1 on any failure. CHECK_LIST gets every
# unannotated driver with the reason it carries no parasitics.
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures corner
  if {$failures} {
    puts "CHECK HANDOFF SPEF $corner FAIL"
    exit 1
  }
  puts "CHECK HANDOFF SPEF $corner PASS"
  exit 0
}

if {![file exists $spef]} {
  result spef_file 0 "$spef does not exist"
  finish
}
set stream [open $spef]
set header [gets $stream]
set design ""
while {[gets $stream line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
  regexp {^\*DESIGN "(.*)"$} $line -> design
}
close $stream
result spef_file [expr {[string match {\*SPEF *} $header] && $design eq "rtg"}] "$spef: header '$header', design '$design'"

set stage_corners [list $corner]
source flow/setup.tcl
read_db $flow_dir/6_final.odb
read_spef $spef

# UNANNOTATED DRIVERS
# Every line of the report is a count or a driver's name; anything else fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set counts {}
set names {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    dict set counts partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend names $name
  } elseif {[string trim $line] ne ""} {
    result report 0 "unparsed line: $line"
    finish
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  result report 0 "report_parasitic_annotation gave no driver counts"
  finish
}
set expected [expr {[dict get $counts unannotated] + [dict get $counts partial]}]
result report [expr {[llength $names] == $expected}] \
  "[llength $names] drivers listed, [dict get $counts unannotated] unannotated and [dict get $counts partial] partially"
result partial [expr {[dict get $counts partial] == 0}] "[dict get $counts partial] partially unannotated drivers"

# REASONS
# A driver may be left out only where its pin has no net, or its net has neither a
# load nor a wire. Every other one needs parasitics.
set block [ord::get_db_block]
set reasons [dict create]
set wired {}
set list_stream [open $::env(CHECK_LIST) w]
foreach name $names {
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      result report 0 "no port $name in the database"
      continue
    }
    set net [$bterm getNet]
    set kind port
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      result report 0 "no instance for $name in the database"
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      result report 0 "no pin $name in the database"
      continue
    }
    set net [$iterm getNet]
    set kind [[$inst getMaster] getName]
  }
  if {$net eq "NULL"} {
    set reason "pin not connected"
  } else {
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {[$net getWire] ne "NULL"} {
      set reason "net [$net getName] has a wire"
      lappend wired $name
    } elseif {$loads > 0} {
      set reason "net [$net getName] has $loads loads and no wire"
      lappend wired $name
    } else {
      set reason "net has no load and no wire"
    }
  }
  puts $list_stream "$name $kind: $reason"
  dict lappend reasons $reason $kind
}
close $list_stream
dict for {reason kinds} $reasons {
  if {[string match "net * has *" $reason]} {
    continue
  }
  set by_kind [dict create]
  foreach kind $kinds {
    dict incr by_kind $kind
  }
  set largest [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_kind] 0 5]
  puts "left out, $reason: [llength $kinds] drivers ([join [lmap {kind count} $largest {string cat "$count $kind"}] {, }])"
}
result wired_drivers [expr {![llength $wired]}] \
  "[llength $wired] unannotated drivers with a wire or a load[expr {[llength $wired] ? ": [join [lrange $wired 0 4] {, }]" : ""}]"
finish
