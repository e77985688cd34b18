# C0 stepping, a full-layer layout of the B1 function
include = ["signoff/llrb_c0.limits.toml", "signoff/llrb_bumps.toml", "signoff/llrb_modes.toml", "signoff/llrb_common.toml"]
design = "build/c0/design.json"

[files]
synth = "build/c0/1_synth.v"
def = "build/c0/final.def"
gds = "build/c0/final.gds"

# Faults of the B1 change, planted in the built C0 RTL copy
[[fault]]
name = "b1_expiry_held_by_stale"
build = "python3 tests/faults/plant.py b1_expiry_held_by_stale c0"
fails = "bench"

[[fault]]
name = "b1_expiry_beside_nak"
build = "python3 tests/faults/plant.py b1_expiry_beside_nak c0"
fails = "bench"

[[fault]]
name = "b1_expiry_beside_free"
build = "python3 tests/faults/plant.py b1_expiry_beside_free c0"
fails = "bench"
