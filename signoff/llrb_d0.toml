# D0 stepping, the 1.2 GHz speed grade of the C1 function
include = ["signoff/llrb_d0.limits.toml", "signoff/llrb_bumps.toml", "signoff/llrb_d0_modes.toml", "signoff/llrb_common.toml"]
design = "build/d0/design.json"

[files]
synth = "build/d0/1_synth.v"
def = "build/d0/final.def"
gds = "build/d0/final.gds"
