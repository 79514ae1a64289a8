# CLOCKS
create_clock -name clock -period 1111 [get_ports clock]
