# Ammer-LLRB D0 functional mode, 1.2 GHz

# Clocks
# axi_clk is core_clk divided by two outside the block, with rising edges within 20 ps of each other at the pins.
# Both start at 0, so every path between them is timed as synchronous, single-cycle at the faster edge.
create_clock -name core_clk -period 833 -waveform {0 416.5} [get_ports core_clk]
create_clock -name axi_clk -period 1666 -waveform {0 833} [get_ports axi_clk]

# Uncertainty between the clocks
source constraints/llrb_clock_pins.sdc

# Test controls and port budgets
source constraints/llrb_func_ports.sdc

# Resets
# core_rst_n is asynchronous and enters a two-flop synchronizer on core_clk. A bound of one core_clk period
# keeps its wire short, and no hold check applies to an asynchronous input.
set_max_delay -ignore_clock_latency 833 -from [get_ports core_rst_n]
# Asynchronous input, as above.
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is asynchronous and enters a two-flop synchronizer on axi_clk, bounded by one axi_clk period.
set_max_delay -ignore_clock_latency 1666 -from [get_ports axi_rst_n]
# Asynchronous input, as above.
set_false_path -hold -from [get_ports axi_rst_n]
