# Placement reports

source $::env(FLOW_DIR)/setup.tcl
load_step $results/3_place.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Group the paths by where they start and end
set macros [get_cells -filter "ref_name == $macro_master" *]
set registers [all_registers -edge_triggered]
group_path -name macro_in -to [get_pins -of_objects $macros -filter "direction == input"]
group_path -name macro_out -from $macros
group_path -name in2reg -from [all_inputs -no_clocks] -to $registers
group_path -name reg2out -from $registers -to [all_outputs]
group_path -name reg2reg -from $registers -to $registers
group_path -name in2out -from [all_inputs -no_clocks] -to [all_outputs]

# Summarize each group at the slow corner
set summary [list [format "%-10s %10s %12s %8s" group wns_ps tns_ps failing]]
foreach group {in2reg reg2out reg2reg macro_in macro_out in2out} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set slack [$path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    lappend summary [format "%-10s %10s %12s %8s" $group - - -]
  } else {
    lappend summary [format "%-10s %10.1f %12.1f %8d" $group [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
  }
}
lappend summary "WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps" ""

# Print the worst paths with their cells, wires and slews
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.txt

# List the worst endpoints with the split of their delay between cells and
# wires, and the slowest stage of each
lappend summary [format "%-8s %-8s %7s %7s %6s  %-44s %-44s %s" slack_ps group cell_ps wire_ps stages \
  startpoint endpoint slowest_stage]
set worst_ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} \
  [find_timing_paths -path_delay max -group_path_count 12 -endpoint_path_count 1]] 0 11]
foreach path_end $worst_ends {
  set cell 0.0
  set wire 0.0
  set stages 0
  set previous ""
  set slowest {0 -}
  foreach point [$path_end points] {
    set pin [$point pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $step}]
        incr stages
        if {$step > [lindex $slowest 0]} {
          set slowest [list $step "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"]
        }
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $arrival
  }
  set points [$path_end points]
  lappend summary [format "%-8.1f %-8s %7.1f %7.1f %6d  %-44s %-44s %.1f ps at %s" \
    [sta::time_sta_ui [$path_end slack]] [$path_end path_group_name] $cell $wire $stages \
    [get_full_name [[lindex $points 0] pin]] [get_full_name [[lindex $points end] pin]] {*}$slowest]
}
lappend summary ""

# Check the scan enable tree
set enable [get_nets -of_objects [get_ports scan_en]]
lappend summary "scan_en drives [llength [get_pins -of_objects $enable -filter {direction == input}]] pins directly"

# Measure the utilization and the scan chains
set area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set core [$block getCoreArea]
lappend summary [format "Utilization %.1f %% (cells, taps and macros over the core)" \
  [expr {100 * $area / (double([$core dx]) * [$core dy])}]]
set listing [open $reports/scan_chains.txt]
set lengths [dict create]
foreach line [split [read $listing] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+) } $line -> chain port length]} {
    dict lappend lengths $port $length
  }
}
close $listing
dict for {port sizes} $lengths {
  set sizes [lsort -integer $sizes]
  lappend summary "Scan chains on $port: [llength $sizes], [lindex $sizes 0] to [lindex $sizes end] flops"
}

# Count the threshold voltages of the logic cells
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
lappend summary [format "Cells by Vt: RVT %d, LVT %d, SLVT %d (%.1f %%), taps left out" [dict get $counts R] \
  [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $logic}]]
report_cell_usage > $reports/place_cells.txt

# Try a global route for congestion over the macros
log_begin $reports/place_congestion.txt
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
log_end
set congestion [open $reports/place_congestion.txt]
lappend summary "" "Trial global route"
foreach line [split [read $congestion] \n] {
  if {[regexp {^(Layer|M[1-7]|Total)\s} $line]} {
    lappend summary $line
  }
}
close $congestion

# Estimate static drop from the bumps, with every macro at 3 mW and the cells
# at the default activity. The platform gives M8 and M9 no resistance, so
# they get the 0.01 per um that the sign-off takes.
set_layer_rc -layer M8 -resistance 0.0100
set_layer_rc -layer M9 -resistance 0.0100
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
lappend summary "" "Static drop estimate"
foreach net {VDD VSS} {
  log_begin $reports/ir_$net.txt
  analyze_power_grid -net $net -vsrc $results/bumps_$net.vsrc -voltage_file $reports/ir_$net.csv
  log_end
  set drop [open $reports/ir_$net.txt]
  foreach line [split [read $drop] \n] {
    if {[regexp {^(Worstcase IR drop|Percentage drop)} $line]} {
      lappend summary "$net $line"
    }
  }
  close $drop
}

set output [open $reports/place_summary.txt w]
puts $output [join $summary \n]
close $output
puts [join $summary \n]

stage_done report
