# Modes of A0 to C1 with the allowance between the clock pins

[[mode]]
name = "func"
sdc = ["constraints/llrb_func.sdc", "constraints/llrb_clock_pins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llrb_shift.sdc"]
