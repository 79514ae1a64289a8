set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage 7_2_detail_route
release_scan_enable

set block [ord::get_db_block]

# PARASITICS
# extract_parasitics fills only the database's RC network: the timer reads the
# SPEF written from it, once per corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/7_3_eco.spef
foreach corner $stage_corners {
  read_spef -corner $corner $flow_dir/7_3_eco.spef
}
# The port budgets count from the clock arrivals that the SDC measures, so it is
# read again over the extracted wires.
read_sdc flow/rtg_func.sdc
release_scan_enable

# The resizer marks each swapped cell's nets for the global router, which stops
# with a segmentation fault unless an incremental global route is open. It is
# opened on the saved guides and never closed, so no net is routed again; the
# marked nets get placement estimates.
global_route -start_incremental
est::set_parasitics_src placement

proc timing_line {label} {
  return [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, max slew misses %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
}
set summary [open $flow_dir/reports/eco_summary.txt w]
puts $summary [timing_line "routed"]

# THRESHOLD SWAPS
# Only threshold swaps: the R, L and SL cells share their footprint and pins, so
# the routed wires stay as they are. A new session's detailed_route redid the
# whole design (2 million markers in its first pass on R5), so this stage adds
# no cell and moves none.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REGISTER THRESHOLD SWAPS
# The resizer's swaps leave registers at LVT. On R10 the last setup misses ran
# from an LVT register through SLVT logic only into an LVT register, so the
# registers at both ends of each failing path go to SLVT. A swap that leaves any
# pin of the register under the hold margin at either corner is undone.
proc swap_path_registers {hold_margin} {
  set swaps 0
  # Cells first: a swap invalidates the timer's paths, but not its cells.
  set path_registers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        dict set path_registers [get_full_name $cell] $cell
      }
    }
  }
  foreach cell [dict values $path_registers] {
    set before [get_property $cell ref_name]
    if {![regexp {^(SDFH.*_ASAP7_75t_)L$} $before -> base]} {
      continue
    }
    replace_cell $cell ${base}SL
    set hold_ok 1
    foreach cell_pin [get_pins -of_objects $cell] {
      set slack [get_property $cell_pin slack_min]
      if {$slack ne "" && $slack < $hold_margin} {
        set hold_ok 0
      }
    }
    if {$hold_ok} {
      incr swaps
    } else {
      replace_cell $cell $before
    }
  }
  return $swaps
}

# The resizer's threshold sequence may also take a cell of another family with
# the same footprint (run R12: a hold buffer HB4xp67 to BUFx4 in the second
# round), which would undo hold repair: such a change is put back.
proc restore_other_families {masters} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {[regsub {_(R|L|SL)$} $before {}] ne [regsub {_(R|L|SL)$} $after {}]} {
      $inst swapMaster [[ord::get_db] findMaster $before]
      incr restored
    }
  }
  return $restored
}

# ROUNDS
# Cell swaps, then register swaps on the paths that still fail. A register swap
# can leave the worst path on logic that the cell swaps had no reason to touch,
# so the two repeat while a setup miss remains and a register was swapped.
set register_hold_margin 5.0
set register_swaps 0
set round 1
repair_timing -setup -sequence vt_swap -setup_margin 20 -skip_last_gasp -verbose
set restored [restore_other_families $masters]
puts $summary [timing_line "round $round cell swaps ($restored put back)"]
while {[sta::worst_slack_cmd max] < 0.0 && $round < 3} {
  set swapped_registers [swap_path_registers $register_hold_margin]
  incr register_swaps $swapped_registers
  puts $summary [timing_line "round $round register swaps ($swapped_registers)"]
  if {!$swapped_registers || [sta::worst_slack_cmd max] >= 0.0} {
    break
  }
  incr round
  repair_timing -setup -sequence vt_swap -setup_margin 20 -skip_last_gasp -verbose
  set restored [restore_other_families $masters]
  puts $summary [timing_line "round $round cell swaps ($restored put back)"]
}
puts "REGISTER SWAPS $register_swaps"

set swapped 0
set swaps [open $flow_dir/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "ECO added $name"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$after ne $before} {
    if {[regsub {_(R|L|SL)$} $before {}] ne [regsub {_(R|L|SL)$} $after {}]} {
      error "ECO changed $name from $before to $after, not a threshold swap"
    }
    puts $swaps "$name $after"
    incr swapped
  }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "ECO removed cells"
}
puts $summary "threshold swaps: $swapped cells"
puts $summary [timing_line "after swaps"]
close $summary
puts [exec cat $flow_dir/reports/eco_summary.txt]

# This session's database is not saved: with the incremental global route open,
# the resizer dropped the routed wires of every net on a swapped cell (304 nets
# on R6). flow/eco_apply.tcl makes the swaps on the routed database instead.
