# D0 stepping, the 1.2 GHz speed grade of the C1 function
include = ["signoff/llrb_d0.limits.toml", "signoff/llrb_bumps.toml", "signoff/llrb_d0_modes.toml", "signoff/llrb_common.toml"]
design = "build/d0/design.json"

[files]
synth = "build/d0/1_synth.v"
def = "build/d0/final.def"
gds = "build/d0/final.gds"

# Faults of the C1 timer change, planted in the built D0 RTL copy, which
# the bench at 833 ps must catch. The D0 RTL has no change of its own.
[[fault]]
name = "c1_timer_wraps"
build = "python3 tests/faults/plant.py c1_timer_wraps d0"
fails = "bench"

[[fault]]
name = "c1_timer_counts_below_limit"
build = "python3 tests/faults/plant.py c1_timer_counts_below_limit d0"
fails = "bench"

# Fault of the D0 layout change: a payload gate copy on the wrong enable
[[fault]]
name = "d0_gate_copy_enable"
build = "python3 tests/faults/d0_gate_copy.py"
fails = "equiv"
