# NO STATE RECODING
# Synthesis would re-encode every state register it finds, and the netlist then
# holds registers that the RTL does not write.
setattr -set fsm_encoding {"none"} w:*

# NO REGISTER MOVED INTO A TABLE OR MEMORY
# Map constant tables and memories to plain cells here. Later, memory_dff would
# move a register into the read port of a table (rtg_reciprocal) or of a memory
# (rtg_rate_bank send buffer), and the netlist would hold a register that the
# RTL does not write.
simplemap {t:$bmux}
memory_collect
memory_map

# ONE FLOP PER REGISTER BIT
set registers {t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$sdffce t:$aldff t:$aldffe t:$dffsr t:$dffsre}
# Unread registers go first, since keep would hold them.
opt_clean
# Give every register a start value of 0, which the rtl check assumes for a
# register without reset. With none, opt_dff replaces a register whose input is
# the constant 1 (rtg_packet_builder header_seed[30]) by that constant. The value
# only steers synthesis; the flops still power up at random.
setundef -zero -init {*}$registers
# Mark every register keep, so that opt_merge leaves registers that hold equal
# values apart and each RTL register keeps a flop of its own.
setattr -set keep 1 {*}$registers
