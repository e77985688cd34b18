# C1 stepping, a metal-only ECO on the routed C0 database
include = ["signoff/llrb_c0.limits.toml", "signoff/llrb_bumps.toml", "signoff/llrb_modes.toml", "signoff/llrb_common.toml"]
design = "build/c1/design.json"

[files]
synth = "build/c1/1_synth.v"
def = "build/c1/final.def"
gds = "build/c1/final.gds"

[frozen]
start = "build/c0/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "C1 connects spare cells and moves gate inputs of the C0 layout in metal only; no base cell is added, moved or resized"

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

# Faults of change 1, the replay timer at 0xFFFF, planted in the built RTL
# copy
[[fault]]
name = "c1_timer_wraps"
build = "python3 tests/faults/plant.py c1_timer_wraps"
fails = "bench"

[[fault]]
name = "c1_timer_counts_below_limit"
build = "python3 tests/faults/plant.py c1_timer_counts_below_limit"
fails = "bench"

# Faults of change 2, the write bus on NOP traffic. No port shows them, so
# the directed write-bus case judges them.
[[fault]]
name = "c1_sequence_select_from_last"
build = "python3 tests/faults/plant.py c1_sequence_select_from_last"
command = "make c1-writebus"
says = "c1_writebus: FAIL"

[[fault]]
name = "c1_open_seq_on_every_beat0"
build = "python3 tests/faults/plant.py c1_open_seq_on_every_beat0"
command = "make c1-writebus"
says = "c1_writebus: FAIL"

[[fault]]
name = "c1_select_every_cycle"
build = "python3 tests/faults/plant.py c1_select_every_cycle"
command = "make c1-writebus"
says = "c1_writebus: FAIL"
