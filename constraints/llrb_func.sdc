# Ammer-LLRB functional mode

# Clocks
# axi_clk is core_clk divided by two outside the block with rising edges aligned. Both start at 0, so every path
# between them is timed as synchronous, single-cycle at the faster edge.
create_clock -name core_clk -period 943 -waveform {0 471.5} [get_ports core_clk]
create_clock -name axi_clk -period 1886 -waveform {0 943} [get_ports axi_clk]

# Test controls
# Functional operation holds scan shift off, so every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the clock gates follow their enables and the resets come from the synchronizers.
set_case_analysis 0 [get_ports scan_mode]

source constraints/llrb_common.sdc

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# ARB/MUX
set_input_delay {*}$core_outside -max 425 $arb_inputs
set_input_delay {*}$core_outside -min 0 $arb_inputs
set_output_delay {*}$core_outside -max 425 $arb_outputs
set_output_delay {*}$core_outside -min 0 $arb_outputs

# Logical PHY
set_input_delay {*}$core_outside -max 520 $phy_inputs
set_input_delay {*}$core_outside -min 0 $phy_inputs
set_output_delay {*}$core_outside -max 470 $phy_outputs
set_output_delay {*}$core_outside -min 0 $phy_outputs

# AXI4-Lite
set_input_delay {*}$axi_outside -max 750 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 750 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan chains
set_input_delay {*}$core_outside 0 $core_scan_inputs
set_input_delay {*}$axi_outside 0 $axi_scan_inputs
set_output_delay {*}$core_outside 0 $core_scan_outputs
set_output_delay {*}$axi_outside 0 $axi_scan_outputs
# The tester drives scan_in only in shift mode, whose constraints time it. With scan_en held at 0 no flop
# selects its scan input, so every path from scan_in is false here.
set_false_path -from [get_ports {scan_in[*]}]
# Nothing reads scan_out in functional operation, so paths to it are false here.
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# core_rst_n is asynchronous and enters a two-flop synchronizer on core_clk. A bound of one core_clk period
# keeps its wire short, and no hold check applies to an asynchronous input.
set_max_delay -ignore_clock_latency 943 -from [get_ports core_rst_n]
# Asynchronous input, as above.
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is asynchronous and enters a two-flop synchronizer on axi_clk, bounded by one axi_clk period.
set_max_delay -ignore_clock_latency 1886 -from [get_ports axi_rst_n]
# Asynchronous input, as above.
set_false_path -hold -from [get_ports axi_rst_n]
