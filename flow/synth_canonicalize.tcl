# NO STATE RECODING
# Synthesis would re-encode every state register it finds, and the netlist then
# holds registers that the RTL does not write.
setattr -set fsm_encoding {"none"} w:*
