# B0 layout timed with the allowance between the clock pins
include = ["signoff/llrb.limits.toml", "signoff/llrb_bumps.toml", "signoff/clock_pins/modes.toml", "signoff/llrb_common.toml"]
design = "build/b0/design.json"

[files]
synth = "build/b0/1_synth.v"
def = "build/b0/final.def"
gds = "build/b0/final.gds"
