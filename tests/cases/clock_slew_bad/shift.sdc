# Test mode, with the clock gate held open

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_case_analysis 1 [get_ports scan_mode]
source tests/cases/clock_slew_bad/limit.sdc
