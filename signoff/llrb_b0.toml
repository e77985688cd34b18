# B0 stepping, a metal-only ECO on the routed A0 database
include = ["signoff/llrb.limits.toml", "signoff/llrb_bumps.toml", "signoff/llrb_modes.toml", "signoff/llrb_common.toml"]
design = "build/b0/design.json"

[files]
synth = "build/b0/1_synth.v"
def = "build/b0/final.def"
gds = "build/b0/final.gds"

[frozen]
start = "build/llrb/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "B0 rewires spare cells and tie-offs in metal only; no base cell is added, moved or resized"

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

# Faults of the B0 changes, planted in the built RTL copy
[[fault]]
name = "b0_repeat_ignores_valid"
build = "python3 tests/faults/plant.py b0_repeat_ignores_valid"
fails = "bench"

[[fault]]
name = "b0_repeat_counted_dropped"
build = "python3 tests/faults/plant.py b0_repeat_counted_dropped"
fails = "bench"

[[fault]]
name = "b0_sticky_cleared_by_any_write"
build = "python3 tests/faults/plant.py b0_sticky_cleared_by_any_write"
fails = "bench"

[[fault]]
name = "b0_sticky_wrong_event"
build = "python3 tests/faults/plant.py b0_sticky_wrong_event"
fails = "bench"
