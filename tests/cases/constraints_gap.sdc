# Constraints with gaps, for the constraint check's own failure
source constraints/llrb_func.sdc

# Leave one output untimed
set_false_path -to [get_ports phy_tx_valid]

# Name a port that the design lacks
set_input_delay -clock core_clk 100 [get_ports phy_tx_missing]
