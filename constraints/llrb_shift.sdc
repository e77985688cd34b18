# Ammer-LLRB scan shift mode

# Clocks
# The tester drives both clock ports at 100 MHz with aligned edges, so paths between them are synchronous.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

# Test controls
# Shift holds scan_en at 1, so every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate. The reset pins still reach only the first stage of their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source constraints/llrb_common.sdc

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Tester on the core_clk ports
set core_inputs [concat $arb_inputs $phy_inputs $core_scan_inputs [get_ports core_rst_n]]
set core_outputs [concat $arb_outputs $phy_outputs $core_scan_outputs]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Tester on the axi_clk ports
set axi_tester_inputs [concat $axi_inputs $axi_scan_inputs [get_ports axi_rst_n]]
set axi_tester_outputs [concat $axi_outputs $axi_scan_outputs]
set_input_delay {*}$axi_outside -max 3000 $axi_tester_inputs
set_input_delay {*}$axi_outside -min 0 $axi_tester_inputs
set_output_delay {*}$axi_outside -max 3000 $axi_tester_outputs
set_output_delay {*}$axi_outside -min 0 $axi_tester_outputs
