# SCHEDULER MASK CLOCKS
# The credit masks sit in a loop: a grant sets the next mask, and the masks gate
# the next grant. On R10's clock tree the masks of residues 1 and 3 missed setup
# at their inputs by up to 29.5 ps while their outputs had 20 to 45 ps to spare,
# and those of residues 0 and 2 the other way round. Each mask register with
# more slack at its output than at its input gets a clock buffer of its own,
# which moves slack from its output paths to its input paths; a second buffer
# goes in where one moved too little. The buffers stay on the register's leaf
# net, so the register keeps its clock.
set mask_skew_buffer BUFx2_ASAP7_75t_L
set mask_skew_margin 10.0
set mask_skew_count 0

proc mask_slacks {name} {
  return [list [get_property [get_pins $name/D] slack_max] [get_property [get_pins $name/QN] slack_max]]
}

foreach round {1 2} {
  estimate_parasitics -placement
  set delayed {}
  foreach cell [get_cells scheduler/residue_open*] {
    set name [get_full_name $cell]
    lassign [mask_slacks $name] input_slack output_slack
    if {$input_slack < 0 && $output_slack - $input_slack > 2 * $mask_skew_margin} {
      lappend delayed $name
    }
  }
  foreach name $delayed {
    lassign [mask_slacks $name] input_slack output_slack
    set clock_pin [get_pins $name/CLK]
    set clock_net [get_nets -of_objects $clock_pin]
    insert_buffer -buffer_cell $mask_skew_buffer -load_pins $clock_pin \
      -buffer_name mask_clock_$mask_skew_count -net_name mask_clock_net_$mask_skew_count
    puts [format "MASK CLOCK round %d %s input %.1f ps, output %.1f ps" $round $name $input_slack $output_slack]
    incr mask_skew_count
  }
}
estimate_parasitics -placement
set mask_worst_input 1e9
set mask_worst_output 1e9
foreach cell [get_cells scheduler/residue_open*] {
  lassign [mask_slacks [get_full_name $cell]] input_slack output_slack
  set mask_worst_input [expr {min($mask_worst_input, $input_slack)}]
  set mask_worst_output [expr {min($mask_worst_output, $output_slack)}]
}
puts [format "MASK CLOCK %d buffers; worst mask input %.1f ps, output %.1f ps" \
  $mask_skew_count $mask_worst_input $mask_worst_output]
