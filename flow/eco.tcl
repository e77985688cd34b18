# Repair ECO on the routed database

set flow_corners {slow fast typical}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
load_routed_step $results/6_final.odb $results/6_final.def
set block [ord::get_db_block]

# Time the shift paths too
time_shift_paths
set summary [timing_summary routed]

# Note every cell's master and place, so that only new and changed cells move
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair the last slew, setup and hold misses. The margins cover what
# sign-off reads worse than this timing, which with the router's extraction
# is about 5 ps of hold at the fast corner.
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

# Pad the hold ends that the repair left with a delay cell before the pin
set padded 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [[lindex [$path points] end] pin]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
  incr padded
}
puts "ECO: $padded hold ends padded by hand"

# Legalize the new and changed cells around the standing ones
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
global_route -end_incremental

# Route the touched nets again
set_thread_count $route_threads
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set_thread_count 4
set drc [open $reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc

# Fill again and write the final views before extraction
filler_placement $fill_cells
global_connect
check_placement
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

lappend summary "eco          $changed cells new, resized or moved, $padded hold ends padded by hand, $violations route violations"
lappend summary "antennas     [check_antennas -report_file $reports/eco_antennas.txt] violations"
lappend summary "wiring       [check_metal_wiring] faults by metal alone"
time_routed_wires $results/final.def
lappend summary {*}[timing_summary eco] {*}[cell_summary eco]
foreach corner $flow_corners {
  lappend summary {*}[clock_summary $corner]
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold.txt

# Time the result again in one session a corner
if {$routed_parasitics eq "openroad"} {
  lappend summary {*}[corner_timing_summary closing $results/final.def]
}

set output [open $reports/eco_summary.txt w]
puts $output [join $summary \n]
close $output
puts [join $summary \n]
stage_done eco
