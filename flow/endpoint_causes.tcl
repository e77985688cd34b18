# Setup paths for the cause listing

# Read the layout, then the corner's views, as the routed corner timing does
source $::env(FLOW_DIR)/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(TIMING_DEF)
set flow_corners [list $::env(TIMING_CORNER)]
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
read_spef $::env(TIMING_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report every setup endpoint at or under the bound, one path each, with
# the clock paths written out, for the cause listing
set bound [expr {double($::env(CAUSE_BOUND_PS))}]
report_checks -path_delay max -slack_max $bound -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format full_clock_expanded -fields {fanout} -digits 1 > $::env(CAUSE_PATHS)
puts "endpoint causes: paths at or under $bound ps at $::env(TIMING_CORNER) in $::env(CAUSE_PATHS)"
