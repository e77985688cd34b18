# D0 flow settings

# Routed timing
# Extract the routed wires with OpenROAD and read the constraints after
# them, as sign-off does, so that the ECO and the closing report read the
# slack that sign-off will read.
set routed_parasitics openroad

# ECO margins
# As for C0: setup is repaired to 2 ps over the 10 ps goal and hold to
# 1.5 ps, for the gap between the ECO's timing and the sign-off's.
set eco_setup_margin 12
set eco_hold_margin 1.5

# Payload gates at the leaves
# The payload gate enables come from the beat type at the ARB/MUX pins. In
# the C1 layout timed at 833 ps each gate stood about 190 ps ahead of the
# mean clock arrival, above a tree of its own, and the enables failed setup
# by up to 66 ps. Split into copies of up to eight registers and hung on the
# leaves, the gates are clocked about 40 ps ahead of their registers. The
# low-Vt copy needs about 20 ps less enable setup.
set leaf_gates {u_ingress.g_payload*.u_gate.u_cell}
set leaf_gate_cell ICGx4_ASAP7_75t_SL
# The payload registers sit at the mean clock arrival, not ahead of it as
# other port registers do, which gives the enables 12 ps more.
set leaf_gate_lead 0

# Skew bound of the tree
# At 30 ps the tree builder refines below the gates, and on the D0
# placements that gave 2,346 to 2,660 buffers; at 40 ps it gave 1,789.
set clock_max_skew 40

# Input register lead
# With the skew bound at 40 ps the tree put some input registers up to 44
# ps ahead of the mean arrival, over the port skew limit of 41.65 ps; with
# a lead of 4 ps they came within 21.3 ps.
set input_register_lead 4

# Strong buffers on the gate enable inputs
# Repair gave arb_last a BUFx2 at its port (51 ps), which the enables of
# the payload gates pay for.
set strong_input_ports {arb_valid arb_last}
