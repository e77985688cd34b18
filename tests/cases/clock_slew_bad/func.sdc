# Clock tree with a clock-path slew limit that no tree meets

create_clock -name core_clk -period 943 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_mode]
source tests/cases/clock_slew_bad/limit.sdc
