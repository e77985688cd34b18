# Ammer-LLRB constraints common to both modes

# Clock uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The buffer macros have a typical view only, so they take twice the derate of the library cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drive and load at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Clock the macros early until the tree exists
# The tree clocks the macros about 50 ps ahead of the slice registers that drive them, which buys the macro
# inputs their 50 ps of hold. With ideal clocks a latency on the macro clock pins stands for it. Once the tree
# is built the propagated clocks carry the skew, so the latency is taken off again: a pin latency left from an
# earlier reading in the same session would keep the pin ideal.
set macro_clock_pins [get_pins -hierarchical */clk]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -50 $macro_clock_pins
} else {
    unset_clock_latency $macro_clock_pins
}

# Group the ports by interface
set arb_inputs [get_ports {arb_valid arb_last arb_data[*]}]
set arb_outputs [get_ports arb_ready]
set phy_inputs [get_ports {phy_tx_almost_full phy_rx_valid phy_rx_type[*] phy_rx_seq[*]}]
set phy_outputs [get_ports {phy_tx_valid phy_tx_last phy_tx_data[*] phy_tx_seq[*] phy_retrain}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

# Group the scan ports by clock
# Chains 0 to 30 shift on core_clk and chain 31 on axi_clk.
set core_chains {}
for {set chain 0} {$chain < 31} {incr chain} { lappend core_chains $chain }
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set axi_scan_inputs [get_ports {scan_in[31]}]
set axi_scan_outputs [get_ports {scan_out[31]}]
