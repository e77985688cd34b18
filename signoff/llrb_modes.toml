# Modes of A0 to C1

[[mode]]
name = "func"
sdc = ["constraints/llrb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llrb_shift.sdc"]
