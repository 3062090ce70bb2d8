include = ["signoff/bbmux.limits.toml", "signoff/bbmux_common.toml", "signoff/bbmux_modes.toml"]
design = "design.json"

# Revision A0, as the flow builds it from the RTL
[files]
synth = "build/bbmux/synth/bbmux_chip.v"
def = "build/bbmux/final/bbmux_chip.def"
gds = "build/bbmux/final/bbmux_chip.gds"
