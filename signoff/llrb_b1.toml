# B1 stepping, a metal-only ECO on the routed B0 database
include = ["signoff/llrb.limits.toml", "signoff/llrb_bumps.toml", "signoff/llrb_modes.toml", "signoff/llrb_common.toml"]
design = "build/b1/design.json"

[files]
synth = "build/b1/1_synth.v"
def = "build/b1/final.def"
gds = "build/b1/final.gds"

[frozen]
start = "build/b0/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "B1 moves gate inputs of the B0 layout in metal only; no base cell is added, moved or resized"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Faults of the B1 change, planted in the built RTL copy
[[fault]]
name = "b1_expiry_held_by_stale"
build = "python3 tests/faults/plant.py b1_expiry_held_by_stale"
fails = "bench"

[[fault]]
name = "b1_expiry_beside_nak"
build = "python3 tests/faults/plant.py b1_expiry_beside_nak"
fails = "bench"

[[fault]]
name = "b1_expiry_beside_free"
build = "python3 tests/faults/plant.py b1_expiry_beside_free"
fails = "bench"
