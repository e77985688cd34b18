# C0 flow settings

# Routed timing
# Extract the routed wires with OpenROAD and read the constraints after
# them, as sign-off does, so that the ECO and the closing report read the
# slack that sign-off will read.
set routed_parasitics openroad

# ECO margins
# On the same routes the ECO's timing read setup at the slow corner up to
# 1.5 ps and hold at the fast corner up to 1 ps better than sign-off, so
# setup is repaired to 2 ps over the 10 ps goal and hold to 1.5 ps.
set eco_setup_margin 12
set eco_hold_margin 1.5
