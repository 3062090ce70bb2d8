# BBMUX-120's modes: func and bist at the grade's 120 MHz core clock, scan shift and capture
# at 25 MHz as for BBMUX

[[mode]]
name = "func"
sdc = ["constraints/bbmux120_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbmux_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bbmux_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bbmux120_bist.sdc"]
