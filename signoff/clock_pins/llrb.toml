# A0 layout timed with the allowance between the clock pins
include = ["signoff/llrb.limits.toml", "signoff/llrb_bumps.toml", "signoff/clock_pins/modes.toml", "signoff/llrb_common.toml"]
design = "design.json"

[files]
synth = "build/llrb/1_synth.v"
def = "build/llrb/final.def"
gds = "build/llrb/final.gds"
