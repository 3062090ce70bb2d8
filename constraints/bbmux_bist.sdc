# Memory BIST mode, which runs on the functional clocks, ports and straps

source constraints/bbmux_func.sdc
