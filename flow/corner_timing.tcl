# Routed timing at one corner

# Read the layout, then the corner's views. The setup's set_dont_use needs
# a linked design in OpenROAD.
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

# Read the parasitics ahead of the constraints, so that the port budgets
# count from the clock arrival on these wires
read_spef $::env(TIMING_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report the worst paths and the slack
set report $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > ${report}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > ${report}_hold.txt
set output [open $report.txt w]
puts $output [format "%-12s %-8s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps, one corner a session" \
  closing $::env(TIMING_CORNER) [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $output
