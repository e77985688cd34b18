# Global route

set flow_corners {slow fast typical}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
load_step $results/4_cts.odb
unset_case_analysis [get_ports scan_en]

# Route with no overflow, which stops the stage, and keep the congestion map
dict for {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
log_begin $reports/grt_route.txt
global_route -congestion_report_file $reports/congestion.rpt -verbose
log_end
estimate_parasitics -global_routing
set summary [timing_summary routed]

# Repair on the global routes and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
lappend summary {*}[timing_summary repaired] {*}[cell_summary repaired]

# Count the antenna violations that bridges in detailed routing can't cure
lappend summary "antennas     [check_antennas -report_file $reports/grt_antennas.txt] violations after global route"

# Keep the congestion table of the route
set route_log [open $reports/grt_route.txt]
foreach line [split [read $route_log] \n] {
  if {[regexp {^(Layer|M[1-9]|Total)\s|overflow} $line]} {
    lappend summary $line
  }
}
close $route_log

write_db $results/5_1_grt.odb
set output [open $reports/grt_summary.txt w]
puts $output [join $summary \n]
close $output
puts [join $summary \n]
stage_done global_route
