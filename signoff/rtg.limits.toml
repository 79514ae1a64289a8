# Bluethroat-RTG block: the specification's limits
kind = "block"
kit = "asap7"

# twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The specification counts 3 mW a register file macro for IR. The macro's Liberty gives
# about 5 mW at the workload's activity (1.345 pJ on each edge of each of its two clocks),
# so power and IR take the Liberty's figure and add nothing to it.

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# PORTS IN FUNC MODE
[[timing.port]]
name = "rx_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "tx_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "tx_axis_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# PORTS IN SHIFT MODE
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_tx_beat_pct"
min = 99.0

# CNP REACTION
# From the first beat of a CNP at the RX port to the new rate in force at the scheduler.
[[goal]]
figure = "bench_cnp_cycles"
max = 9

# OUTLINE AT RTL FREEZE
# 246.996 x 177.660 um: 46% utilization at 1.4:1 on the frozen netlist.
[[goal]]
figure = "die_area_um2"
max = 43882
