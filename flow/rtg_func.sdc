# Functional mode, in ps and fF.

# CLOCKS
create_clock -name core_clk -period 1111 -waveform {0 555.5} [get_ports core_clk]

# cfg_clk is core_clk divided by two at the chip's clock generator, with rising edges
# aligned. It arrives on its own port, so it is created there with the same origin, and
# the two clocks are timed together: every path between them gets one core_clk period.
create_clock -name cfg_clk -period 2222 -waveform {0 1111} [get_ports cfg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan_en low: every scan flop captures D and every clock gate
# follows its enable. Scan paths are timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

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

# RESET
set_input_delay {*}$core_outside -max 500 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# RX STREAM
set_input_delay {*}$core_outside -max 500 [get_ports rx_axis_*]
set_input_delay {*}$core_outside -min 0 [get_ports rx_axis_*]

# TX STREAM
set_input_delay {*}$core_outside -max 500 [get_ports tx_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports tx_axis_tready]
set tx_outputs [get_ports {tx_axis_tdata* tx_axis_tkeep* tx_axis_tvalid tx_axis_tlast}]
set_output_delay {*}$core_outside -max 445 $tx_outputs
set_output_delay {*}$core_outside -min 0 $tx_outputs

# AXI4-LITE AND INTERRUPT
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$cfg_outside -max 1000 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 1000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# SCAN
set_input_delay {*}$core_outside -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
