# Ammer-LLRB functional mode, test controls and port budgets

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
