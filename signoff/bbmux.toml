include = "signoff/bbmux.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bbmux/synth/bbmux_chip.v"
def = "build/bbmux/final/bbmux_chip.def"
gds = "build/bbmux/final/bbmux_chip.gds"

# The flow builds on the kit's own technology LEF, whose TopVia rules and TopMetal2 spacing
# table the open flow's copy lacks, and the pad ring adds the pad and bond-pad views.
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the pad ring's own Liberty joins each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/bbmux_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbmux_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bbmux_bist.sdc"]
