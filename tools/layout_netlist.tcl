# Netlist of a layout stage, for the equivalence check

read_db $::env(BBMUX_LAYOUT)
write_verilog $::env(BBMUX_LAYOUT_NETLIST)
