# Ammer-LLRB allowance between the clock pins

# The two clock pins may differ by up to 20 ps at their rising edges. Every path between the clocks is
# single-cycle, so it takes that much more setup and hold uncertainty than the 28 and 8 ps of the common
# constraints, in both directions.
set_clock_uncertainty -setup 48 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 48 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks core_clk]
