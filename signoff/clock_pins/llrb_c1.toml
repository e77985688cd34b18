# C1 layout timed with the allowance between the clock pins
include = ["signoff/llrb_c0.limits.toml", "signoff/llrb_bumps.toml", "signoff/clock_pins/modes.toml", "signoff/llrb_common.toml"]
design = "build/c1/design.json"

[files]
synth = "build/c1/1_synth.v"
def = "build/c1/final.def"
gds = "build/c1/final.gds"
