# BBMUX's modes at its 103 MHz core clock, for revisions A0 and A1

[[mode]]
name = "func"
sdc = ["constraints/bbmux_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbmux_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bbmux_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bbmux_bist.sdc"]
