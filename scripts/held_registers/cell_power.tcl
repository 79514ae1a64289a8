# Usage: PLATFORM_DIR=build/tech/asap7 sta -no_init -no_splash -exit scripts/held_registers/cell_power.tcl

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
read_verilog scripts/held_registers/cells.v
link_design cells
set_cmd_units -time ns -capacitance pF

create_clock -name core_clk -period 1.111 [get_ports clock]
set_load 0.0 [get_ports {flop_qn gated_clock or_out}]
set_power_activity -input_ports data -activity 0 -duty 0
set_power_activity -input_ports tie_low -activity 0 -duty 0

# CELL POWER BY CLOCK SLEW AND ENABLE ACTIVITY
foreach slew_ps {10 20 30} {
  foreach duty {0 0.5 1} {
    set_clock_transition [expr {$slew_ps / 1000.0}] [get_clocks core_clk]
    set_power_activity -input_ports enable -activity $duty -duty $duty
    puts "CLOCK_SLEW_PS $slew_ps ENABLE_DUTY $duty ENABLE_ACTIVITY $duty"
    foreach name {flop gate enable_or} {
      puts "POWER $name [sta::instance_power [get_cells $name] [sta::cmd_scene]]"
    }
  }
}

# PIN CAPACITANCE
foreach pin {SDFHx1_ASAP7_75t_L/CLK ICGx1_ASAP7_75t_R/CLK ICGx1_ASAP7_75t_R/ENA BUFx8_ASAP7_75t_L/A} {
  puts "CAPACITANCE $pin [get_property [get_lib_pins $pin] capacitance]"
}
