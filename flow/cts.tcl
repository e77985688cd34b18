# Clock trees

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
load_step $results/3_place.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Build both trees. The constraints still carry the early latency of the
# macro clock pins, which the tree builds as skew.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -latency_as_skew
estimate_parasitics -placement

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

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency
report_clock_skew
puts [join [clock_summary ""] \n]

write_db $results/4_1_cts.odb
stage_done cts
