# B1 layout timed with the allowance between the clock pins
include = ["signoff/llrb.limits.toml", "signoff/llrb_bumps.toml", "signoff/clock_pins/modes.toml", "signoff/llrb_common.toml"]
design = "build/b1/design.json"

[files]
synth = "build/b1/1_synth.v"
def = "build/b1/final.def"
gds = "build/b1/final.gds"
