# Fill, checks and the A0 views

set flow_corners {slow fast typical}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
load_step $results/5_route.odb
set block [ord::get_db_block]

# Fill every row between the cells and taps
filler_placement $fill_cells
global_connect
check_placement

# Write the views before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Check the wires and the rules
set summary {}
drt::check_drc -output_file $reports/final_drc.rpt
set drc [open $reports/final_drc.rpt]
lappend summary "drc          [regexp -all {violation type} [read $drc]] violations by the router's checker"
close $drc
lappend summary "wiring       [check_metal_wiring] faults by metal alone"
lappend summary "antennas     [check_antennas -report_file $reports/final_antennas.txt] violations"

# Time the extracted wires at every corner
time_routed_wires $results/6_final.def
lappend summary {*}[timing_summary final] {*}[cell_summary final]
foreach corner $flow_corners {
  lappend summary {*}[clock_summary $corner]
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/final_hold.txt

# Measure the area and utilization
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    incr fill_count
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lappend summary [format "area         core %.1f um2, cells, taps and macros %.1f um2, utilization %.1f %%, %d fill cells" \
  $core_area $used [expr {100 * $used / $core_area}] $fill_count]

# Write the spare cell map with each cluster's cells and places, and check
# the share and the reach of the clusters on the routed database
set clusters [dict create]
set spare_count 0
set counted 0
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $fill_cells} {
    continue
  }
  incr counted
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  if {[regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> index role]} {
    dict lappend clusters $index [list $role $master_name $x $y]
    if {$role ne "tie"} {
      incr spare_count
    }
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    lappend flops [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
}
set centres [dict create]
dict for {index cells} $clusters {
  set xs [lmap cell $cells {lindex $cell 2}]
  set ys [lmap cell $cells {lindex $cell 3}]
  dict set centres $index [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set farthest 0.0
foreach flop $flops {
  lassign $flop fx fy
  set nearest ""
  dict for {index centre} $centres {
    lassign $centre cx cy
    set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set farthest [expr {max($farthest, $nearest)}]
}
set share [format "%d spare cells in %d clusters, %.2f %% of %d instances without fill, farthest flop %.1f um from a cluster centre" \
  $spare_count [dict size $clusters] [expr {100.0 * $spare_count / $counted}] $counted $farthest]
lappend summary "spares       $share"

set map [open $reports/spares.txt w]
puts $map "# Spare cells: $share"
puts $map "# cluster centre_x centre_y, then role master x y of each cell (um, lower left corner)"
foreach index [lsort -integer [dict keys $clusters]] {
  puts $map [format "cluster %d %.3f %.3f" $index {*}[dict get $centres $index]]
  foreach cell [dict get $clusters $index] {
    puts $map [format "  spare_%d_%s %s %.3f %.3f" $index {*}$cell]
  }
}
close $map

set output [open $reports/final_summary.txt w]
puts $output [join $summary \n]
close $output
puts [join $summary \n]
stage_done finish
