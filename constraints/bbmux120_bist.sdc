# Speed grade BBMUX-120, memory BIST mode, which runs on the grade's functional clocks, ports and straps

source constraints/bbmux120_func.sdc
