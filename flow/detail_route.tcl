# Detailed route

set flow_corners {slow fast typical}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_step $results/5_1_grt.odb

# Time the shift paths too
time_shift_paths

# Route on the threads set aside for it
set_thread_count $route_threads
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# Count the markers that the router left
set summary {}
set drc [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
lappend summary "route        $violations violations left by the router"
lappend summary "antennas     [check_antennas -report_file $reports/route_antennas.txt] violations after detailed route"

write_db $results/5_route.odb
set output [open $reports/route_summary.txt w]
puts $output [join $summary \n]
close $output
puts [join $summary \n]
stage_done detail_route
