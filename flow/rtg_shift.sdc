# Scan shift mode, in ps and fF.

# CLOCKS
# Both clock ports run at the tester's 10 ns in shift, with a common origin.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds scan_en high, which selects every scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macros have a typical view only, so they take twice the derate,
# and their setup and hold checks grow by 10%. The timer derates a hold check by the
# early factor, so that factor is 1.10 too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# PORTS ON CORE_CLK
set core_inputs [get_ports {rst_n rx_axis_* tx_axis_tready scan_in*}]
set core_outputs [get_ports {tx_axis_tdata* tx_axis_tkeep* tx_axis_tvalid tx_axis_tlast scan_out*}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# PORTS ON CFG_CLK
set cfg_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set cfg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
