# B1 metal-only ECO

set flow_corners {slow fast typical}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
load_step $::env(B0_ODB)
set block [ord::get_db_block]

# Time the shift paths too
time_shift_paths

# The database escapes the brackets of a name, the timer does not
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc register {name} {
  set matches [lmap inst [$::block getInsts] {
    expr {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain [$inst getName]] -> found] && $found eq $name ? $inst : [continue]}
  }]
  if {[llength $matches] != 1} {
    error "ECO: found no single register $name in the B0 database"
  }
  return [lindex $matches 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc iterm_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# The nets of a register's two values: QN, and the output of each inverter
# on QN
proc value_nets {flop} {
  set inverted [pin_net $flop QN]
  set true {}
  foreach iterm [loads $inverted] {
    if {[string match INVx* [[[$iterm getInst] getMaster] getName]]} {
      lappend true [pin_net [$iterm getInst] Y]
    }
  }
  return [list $inverted $true]
}

# Sort a load by the registers that it reaches. The header events feed the
# CSR's event counters and the scheduler's expiry, whose results reach the
# slot choice in other units too, so a load that reaches no CSR register
# serves the expiry. A load that reaches scan inputs alone is a link of the
# scan chain.
proc reach {iterm} {
  set pin [sta::find_pin [iterm_name $iterm]]
  set ends [lmap end [get_fanout -from $pin -endpoints_only -flat] {
    expr {[get_name $end] eq "SI" ? [continue] : $end}
  }]
  set units [lsort -unique [lmap end $ends {regsub {\..*$} [get_full_name [$end instance]] {}}]]
  if {[llength $ends] == 0} {
    return scan
  } elseif {"u_csr" ni $units} {
    return expiry
  } elseif {$units eq "u_csr"} {
    return counters
  }
  return both
}

# Find the nets of the change. The scheduler reads the acknowledge and NAK
# events of the header in the expiry alone, and B1 gives it the decoded
# free and NAK there instead. Each value is replaced by the same value of
# the new register, so a load on QN stays on QN.
set swaps {
  u_header_decoder.ack_event_q u_header_decoder.free_q
  u_header_decoder.nak_event_q u_header_decoder.nak_q
}
set moves {}
foreach {old_name new_name} $swaps {
  set old_flop [register $old_name]
  set new_flop [register $new_name]
  lassign [value_nets $old_flop] old_inverted old_trues
  lassign [value_nets $new_flop] new_inverted new_trues
  foreach {net polarity} [list $old_inverted inverted {*}[concat {*}[lmap net $old_trues {list $net true}]]] {
    foreach iterm [loads $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI" || [string match INVx* [[$inst getMaster] getName]] && $net eq $old_inverted} {
        continue
      }
      switch [reach $iterm] {
        counters - scan {
          continue
        }
        both {
          error "ECO: [iterm_name $iterm] reaches the CSR counters and other registers, so it cannot be moved alone"
        }
      }
      if {$polarity eq "inverted"} {
        set target $new_inverted
      } else {
        # Take the true value from the new register's inverter nearest the load
        set best {}
        foreach candidate $new_trues {
          set driver [lindex [lmap d [$candidate getITerms] {expr {[$d isOutputSignal] ? $d : [continue]}}] 0]
          lassign [centre [$driver getInst]] x y
          lassign [centre $inst] load_x load_y
          set gap [expr {abs($x - $load_x) + abs($y - $load_y)}]
          if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $candidate]
          }
        }
        if {$best eq ""} {
          error "ECO: $new_name has no inverter on QN for the true value at [iterm_name $iterm]"
        }
        set target [lindex $best 1]
      }
      lappend moves $iterm $net $target
      puts "ECO: [iterm_name $iterm] moves from [$net getName] ($old_name, $polarity) to [$target getName] ($new_name)"
    }
  }
}
if {[llength $moves] == 0} {
  error "ECO: the scheduler reads neither header event in the B0 database"
}

# Note every cell and every routed net before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {[set wire [$net getWire]] ne "NULL"} {
    dict set wires_before [$net getName] [list [$wire length] [$wire getLength]]
  }
}

# Time the B0 wires at the moved pins
proc pin_slacks {moves} {
  set lines {}
  foreach {iterm from to} $moves {
    set pin [sta::find_pin [iterm_name $iterm]]
    set setup [lindex [find_timing_paths -through $pin -path_delay max -scenes slow] 0]
    set hold [lindex [find_timing_paths -through $pin -path_delay min -scenes fast] 0]
    lappend lines [format "%-20s setup slow %7s ps, hold fast %7s ps" [iterm_name $iterm] \
      [expr {$setup eq "" ? "-" : [format %.1f [get_property $setup slack]]}] \
      [expr {$hold eq "" ? "-" : [format %.1f [get_property $hold slack]]}]]
  }
  return $lines
}
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [timing_summary b0]
set b0_pins [pin_slacks $moves]

# Move the loads
global_route -start_incremental
set touched [dict create]
foreach {iterm from to} $moves {
  dict set touched [$from getName] $from
  dict set touched [$to getName] $to
  $iterm disconnect
  $iterm connect $to
}

# Drop the wires of every net whose pins changed
set rewired 0
dict for {name net} $touched {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
global_route -end_incremental

# Route the changed nets. Antennas are cured by metal bridges alone, so
# that the router adds no diode or repeater.
set_thread_count [expr {min($route_threads, 4)}]
lassign [split $signal_layers -] bottom_layer top_layer
route_with_antenna_bridges -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set_thread_count 4
set drc [open $reports/eco_drc.rpt]
set route_violations [regexp -all {violation type} [read $drc]]
close $drc

# Compare every cell with its B0 master, place and orientation
set added 0
set changed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  } else {
    incr kept
  }
}
set removed [expr {[dict size $cells_before] - $kept - $changed}]

# Count the nets whose wires differ from B0
set rerouted 0
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? "" : [list [$wire length] [$wire getLength]]}]
  set then [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
  if {$now ne $then} {
    incr rerouted
    if {![dict exists $touched $name]} {
      lappend moved $name
    }
  }
}
puts "ECO: [llength $moved] nets that the edits did not touch were moved by the router: $moved"

# Check the placement, the rules and the wiring
check_placement
drt::check_drc -output_file $reports/eco_check_drc.rpt
set drc [open $reports/eco_check_drc.rpt]
set check_violations [regexp -all {violation type} [read $drc]]
close $drc
set wiring_faults [check_metal_wiring]
set antenna_violations [check_antennas -report_file $reports/eco_antennas.txt]

# Write the views before extraction
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Time the extracted B1 wires at every corner
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
lappend summary {*}[timing_summary b1]
set b1_pins [pin_slacks $moves]
set through [get_pins [lmap {iterm from to} $moves {iterm_name $iterm}]]
report_checks -path_delay max -scenes slow -through $through -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/eco_moved_setup.txt
report_checks -path_delay min -scenes fast -through $through -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/eco_moved_hold.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold.txt

# Write the summary
set lines {}
lappend lines "change       [expr {[llength $moves] / 3}] gate inputs moved, 0 spare cells"
foreach {iterm from to} $moves {
  lappend lines "  [iterm_name $iterm] from [$from getName] to [$to getName]"
}
lappend lines "nets         $rewired rewired, $rerouted with wires unlike B0, [llength $moved] of them untouched neighbours"
lappend lines "cells        $added added, $removed removed, $changed moved or resized, $kept as in B0"
lappend lines "drc          $route_violations violations left by the router, $check_violations by the checker on the whole block"
lappend lines "wiring       $wiring_faults faults by metal alone"
lappend lines "antennas     $antenna_violations violations"
lappend lines {*}$summary
lappend lines "moved pins at the B0 wires"
lappend lines {*}[lmap line $b0_pins {string cat "  b0 " $line}]
lappend lines "moved pins at the B1 wires"
lappend lines {*}[lmap line $b1_pins {string cat "  b1 " $line}]

set output [open $reports/eco_summary.txt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]

# Stop on a miss. No cell may be added to mend one, so the B1 views are
# taken back and the summary stays for the diagnosis.
set misses {}
if {$added + $removed + $changed > 0} {
  lappend misses "cells changed"
}
if {$route_violations + $check_violations + $wiring_faults + $antenna_violations > 0} {
  lappend misses "routing faults"
}
foreach corner $flow_corners {
  if {[worst_slack -max -scene $corner] < 0} {
    lappend misses "setup at $corner"
  }
  if {[worst_slack -min -scene $corner] < 0} {
    lappend misses "hold at $corner"
  }
}
if {$misses ne ""} {
  file delete $results/final.odb $results/final.def $results/final.v
  error "ECO: [join $misses {, }]; see $reports/eco_summary.txt"
}
stage_done b1_eco
