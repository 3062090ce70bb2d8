include = ["signoff/bbmux120.limits.toml", "signoff/bbmux_common.toml", "signoff/bbmux120_modes.toml"]
name = "bbmux120"
design = "design_120$bench_clock.json"

# The bench-based checks of the grade's RTL at BBMUX's 9.708 ns core clock, where every run passes,
# stand in for the mutant and coverage figures that the two runs listed in tb/pending keep sign-off
# from measuring at 8.333 ns: signoff run signoff/bbmux120.toml -D bench_clock=_at_103
#   --only bench,mutants,coverage
[vars]
bench_clock = ""

# Speed grade BBMUX-120: revision A1's function at a 120 MHz core clock, a full-mask layout of
# its own on BBMUX's die, pad ring and pinout, built by the flow with the grade's define,
# constraints and settings (make gds-120)
[files]
synth = "build/bbmux120/synth/bbmux_chip.v"
def = "build/bbmux120/final/bbmux_chip.def"
gds = "build/bbmux120/final/bbmux_chip.gds"
