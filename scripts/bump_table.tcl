# Usage: tclsh scripts/bump_table.tcl
# Prints the bump map of flow/bumps.tcl as a reStructuredText table in die
# coordinates, for the integration notes. The core origin and the keep-out are
# the floorplan's: core at (2.16, 2.16) um, keep-out west of x 201.366 um and
# north to y 45.63 um.
source [file join [file dirname [info script]] .. flow bumps.tcl]
set pads [bump_pads 2.16 2.16 201.366 45.63]
puts ".. list-table:: Bump pads, centres in die coordinates (um), written by scripts/bump_table.tcl"
puts "   :header-rows: 1"
puts ""
puts "   * - Row"
puts "     - y"
puts "     - VDD pads, x"
puts "     - VSS pads, x"
for {set row 0} {$row < $bump_rows} {incr row} {
  set vdd {}
  set vss {}
  set y ""
  foreach pad $pads {
    lassign $pad net column pad_row x pad_y
    if {$pad_row != $row} {
      continue
    }
    set y $pad_y
    lappend [string tolower $net] [format %.2f $x]
  }
  puts "   * - $row"
  puts "     - [format %.2f $y]"
  puts "     - [join $vdd {, }]"
  puts "     - [join $vss {, }]"
}
puts ""
puts "[llength [lsearch -all -index 0 $pads VDD]] VDD and [llength [lsearch -all -index 0 $pads VSS]] VSS pads, each 8 um square."
