source flow/setup.tcl
load_stage 4_scan

# Synthesis buffers go, so that repair_design buffers by the placed wires.
remove_buffers

# TIE CELLS
# Synthesis leaves one tie cell for each module, shared by every constant load
# and by constant ports. Each load and each port gets a tie cell of its own, which
# placement puts beside it. This follows remove_buffers, which joins nets.
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > 1} {
        error "tie cell [$inst getName] drives $loads loads on [$net getName]"
      }
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR
# Functional mode holds scan_en by case analysis, and repair_design leaves a constant
# net unbuffered. It is released here so that its net to every scan flop gets a tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

report_design_area
save_stage 5_1_global_place
