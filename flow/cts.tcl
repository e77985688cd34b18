# Clock trees

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
load_step $results/3_place.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Clock the registers behind the ARB/MUX and PHY inputs ahead of the mean
# Inputs have no hold budget past the mean clock arrival, and the derates on
# the tree cost them more than their wires give. The tree builds the lead as
# skew in place of hold buffers, and the pin latencies go once it stands.
set input_register_pins {}
foreach path [find_timing_paths -from [concat [get_ports {arb_valid arb_last arb_data[*]}] \
                [get_ports {phy_tx_almost_full phy_rx_valid phy_rx_type[*] phy_rx_seq[*]}]] \
                -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set cell [[[lindex [$path points] end] pin] instance]
  if {[get_property [get_lib_cells -of_objects $cell] is_sequential] && ![get_property $cell is_clock_gate]} {
    lappend input_register_pins [get_pins -of_objects $cell -filter "name == CLK"]
  }
}
set input_register_pins [lsort -unique $input_register_pins]
puts "Clock trees: [llength $input_register_pins] input registers lead by $input_register_lead ps"
set_clock_latency [expr {-$input_register_lead}] $input_register_pins

# Split the gates that go to the leaves by location
source $::env(FLOW_DIR)/gate_split.tcl
foreach pattern $leaf_gates {
  split_clock_gates $pattern $leaf_gate_registers $leaf_gate_span
  estimate_parasitics -placement
}

# Build both trees. The constraints still carry the early latency of the
# macro clock pins, which the tree builds as skew.
build_clock_trees $clock_max_slew $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
unset_clock_latency $input_register_pins
estimate_parasitics -placement

# Hang the split gates on the leaves
foreach pattern $leaf_gates {
  gates_to_leaves ${pattern}* core_clk $leaf_gate_lead $leaf_gate_reach $leaf_gate_tap_gates $leaf_gate_cell $clock_delay_buffer $clock_delay_step
}

# Delay the axi_clk tree to the insertion of the core_clk tree with buffers
# behind its port, because paths between the domains are timed as
# synchronous. The tree builder balances each clock on its own.
proc mean_latency {clock} {
  return [mean [lmap pin [register_clock_pins $clock] {pin_latency $pin $clock}]]
}
set port [$block findBTerm axi_clk]
set port_box [$port getBBox]
set dbu [$block getDbUnitsPerMicron]
set port_x [expr {double([$port_box xCenter]) / $dbu}]
set port_y [expr {double([$port_box yMax]) / $dbu + 1.0}]
set delays 0
set step $clock_delay_step
set gap [expr {[mean_latency core_clk] - [mean_latency axi_clk]}]
puts [format "Clock trees: axi_clk ends %.1f ps before core_clk" $gap]
while {$gap > $step / 2} {
  insert_buffer -net [$port getNet] -buffer_cell $clock_delay_buffer \
    -location [list $port_x [expr {$port_y + 0.27 * $delays}]] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  incr delays
  estimate_parasitics -placement
  set last $gap
  set gap [expr {[mean_latency core_clk] - [mean_latency axi_clk]}]
  set step [expr {$last - $gap}]
  if {$step <= 0} {
    error "a delay buffer on axi_clk added no latency"
  }
}
puts [format "Clock trees: %d delay buffers on axi_clk, which now ends %.1f ps before core_clk" $delays $gap]

# Clock the slice parity checks late
# Each checks gated capture registers through a parity tree, from an
# ungated branch that the tree builder leaves about 70 ps ahead of the
# gated ones, so delay buffers are put in front of its clock pin.
foreach pin [get_pins -of_objects [get_cells $late_registers] -filter "name == CLK"] {
  set box [[$block findInst [get_full_name [$pin instance]]] getBBox]
  for {set delay 0} {$delay < $late_register_buffers} {incr delay} {
    insert_buffer -load_pins [list $pin] -buffer_cell $clock_delay_buffer \
      -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
      -buffer_name parity_clock_delay -net_name parity_clock_delay
  }
}
estimate_parasitics -placement
puts "Clock trees: [llength [get_cells $late_registers]] parity registers behind $late_register_buffers delay buffers each"

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency
report_clock_skew
puts [join [clock_summary ""] \n]

write_db $results/4_1_cts.odb
stage_done cts
