include = ["signoff/llrb.limits.toml", "signoff/llrb_bumps.toml", "signoff/llrb_modes.toml", "signoff/llrb_common.toml"]
design = "design.json"

[files]
synth = "build/llrb/1_synth.v"
def = "build/llrb/final.def"
gds = "build/llrb/final.gds"

# Faults that the held-beat stall case catches
[[fault]]
name = "header_on_seen_grant"
patch = "tests/faults/header_on_seen_grant.patch"
fails = "bench:run/test=limits"

[[fault]]
name = "full_at_255"
patch = "tests/faults/full_at_255.patch"
fails = "bench:run/test=limits"
