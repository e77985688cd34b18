# C0 layout timed with the allowance between the clock pins
include = ["signoff/llrb_c0.limits.toml", "signoff/llrb_bumps.toml", "signoff/clock_pins/modes.toml", "signoff/llrb_common.toml"]
design = "build/c0/design.json"

[files]
synth = "build/c0/1_synth.v"
def = "build/c0/final.def"
gds = "build/c0/final.gds"
