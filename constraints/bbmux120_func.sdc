# Speed grade BBMUX-120, functional mode: BBMUX's functional constraints at a 120 MHz core
# clock (8.333 ns), so that out_clk, its generated half, runs at 60 MHz (16.666 ns)

set grade_core_period 8.333

source constraints/bbmux_func.sdc
