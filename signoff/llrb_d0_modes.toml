# Modes of D0

[[mode]]
name = "func"
sdc = ["constraints/llrb_d0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llrb_shift.sdc"]
