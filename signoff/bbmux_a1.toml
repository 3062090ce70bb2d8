include = ["signoff/bbmux.limits.toml", "signoff/bbmux_common.toml", "signoff/bbmux_modes.toml"]
name = "bbmux-a1"
design = "design_a1.json"

# Revision A1: the metal-only change on A0's final layout, against A1's synthesized RTL
[files]
synth = "build/bbmux_a1/synth/bbmux_chip.v"
def = "build/bbmux_a1/final/bbmux_chip.def"
gds = "build/bbmux_a1/final/bbmux_chip.gds"

# Only Metal1 to Metal3 and their vias may change. No spare flop joins the clock tree.
[frozen]
start = "build/bbmux/final/bbmux_chip.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision A1 re-makes the masks of Metal1 to Metal3, Via1 and Via2 and their fill alone, with the spare cells of A0's layout"
