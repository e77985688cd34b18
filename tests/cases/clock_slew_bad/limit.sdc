# Clock-path limit

# The limit is far under any slew of the kit, so every clock-tree pin is over it.
set_max_transition -clock_path 2 [get_clocks core_clk]
