# D0 stepping, the 1.2 GHz speed grade of C1 with the go-back-N pass repair
include = ["signoff/llrb_d0.limits.toml", "signoff/llrb_bumps.toml", "signoff/llrb_d0_modes.toml", "signoff/llrb_common.toml"]
design = "build/d0/design.json"

[files]
synth = "build/d0/1_synth.v"
def = "build/d0/final.def"
gds = "build/d0/final.gds"

# Faults of the C1 timer change, planted in the built D0 RTL copy, which
# the bench at 833 ps must catch
[[fault]]
name = "c1_timer_wraps"
build = "python3 tests/faults/plant.py c1_timer_wraps d0"
fails = "bench"

[[fault]]
name = "c1_timer_counts_below_limit"
build = "python3 tests/faults/plant.py c1_timer_counts_below_limit d0"
fails = "bench"

# Faults of the D0 pass change: a pass that ends at the first flit not yet
# at the port. Those of the waiting beat 0 show only at a holding-queue
# depth of 1 and are planted by make d0-depth-faults.
[[fault]]
name = "d0_pass_end_at_sent"
build = "python3 tests/faults/plant.py d0_pass_end_at_sent"
fails = "bench"

[[fault]]
name = "d0_nothing_to_replay_at_sent"
build = "python3 tests/faults/plant.py d0_nothing_to_replay_at_sent"
fails = "bench"

# Fault of the D0 layout change: a payload gate copy on the wrong enable
[[fault]]
name = "d0_gate_copy_enable"
build = "python3 tests/faults/d0_gate_copy.py"
fails = "equiv"
