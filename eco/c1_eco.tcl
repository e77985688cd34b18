# C1 metal-only ECO

set flow_corners {slow fast typical}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# Read the routed C0 layout with its extracted wires at every corner. The
# constraints come after the wires, so that the port budgets count from
# the routed clock arrival, as in the C0 flow.
read_db $::env(C0_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $flow_corners {
  read_spef -corner $corner $::env(C0_SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the shift paths too
time_shift_paths

# The database escapes the brackets of a name, the timer does not
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Index the registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain [$inst getName]] -> register]} {
    dict lappend registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "ECO: found no single register $name in the C0 database"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc iterm_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [sta::find_pin [iterm_name $iterm]]
}

proc driver {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "ECO: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc inputs {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {^(INV|BUF)x} [master $inst]]
}

# Place of a cell's centre in um
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_point {net} {
  if {[set bterm [lindex [$net getBTerms] 0]] ne ""} {
    set box [$bterm getBBox]
    return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
  }
  return [centre [[driver $net] getInst]]
}

proc startpoint_cells {pin} {
  return [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only -flat] {
    expr {[$start instance] eq "NULL" ? [get_full_name $start] : [get_full_name [$start instance]]}
  }]]
}

proc slack_through {net delay corner} {
  set path [lindex [find_timing_paths -through [sta::find_pin [iterm_name [driver $net]]] -path_delay $delay -scenes $corner] 0]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

# Every net that a repeater tree carries from a root, with its polarity
# (0 for the root's value, 1 for its complement)
proc repeater_tree {net {polarity 0}} {
  set tree [list $net $polarity]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend tree {*}[repeater_tree [pin_net $inst Y] [expr {[string match INV* [master $inst]] ? 1 - $polarity : $polarity}]]
    }
  }
  return $tree
}

# Walk up from a pin through repeaters to the driver of the tree, and give
# its net and the polarity of the pin against it
proc tree_root {net} {
  set polarity 0
  while {[is_repeater [set inst [[driver $net] getInst]]]} {
    if {[string match INV* [master $inst]]} {
      set polarity [expr {1 - $polarity}]
    }
    set net [pin_net $inst A]
  }
  return [list $net $polarity]
}

# Hold the QN of some registers at given values and read a pin's logic value
proc value_with {pin settings} {
  foreach {flop value} $settings {
    set_case_analysis [expr {1 - $value}] [sta::find_pin "[plain [$flop getName]]/QN"]
  }
  set value [sta::pin_sim_logic_value $pin]
  foreach {flop value_unused} $settings {
    unset_case_analysis [sta::find_pin "[plain [$flop getName]]/QN"]
  }
  return $value
}

# Change 1: replay timer at 0xFFFF
set timer_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend timer_flops [register u_scheduler.timer_q\[$bit\]]
}
if {[dict exists $registers {u_scheduler.timer_q[16]}]} {
  error "ECO: the timer is wider than 16 bits"
}
set timer_full [register u_scheduler.timer_full_q]

# Find the hold term of the timer. It is the AND2 of the clear term and the
# no-increment term, and both it and the clear term reach the next state of
# nearly every bit.
set counts [dict create]
foreach flop $timer_flops {
  foreach iterm [inputs [[driver [pin_net $flop D]] getInst]] {
    dict incr counts [[$iterm getNet] getName]
  }
}
set common [lmap {name count} $counts {expr {$count >= 12 ? $name : [continue]}}]
set holds {}
foreach name $common {
  set gate [[driver [$block findNet $name]] getInst]
  if {![string match AND2x* [master $gate]]} {
    continue
  }
  set gate_inputs [inputs $gate]
  set others [lmap iterm $gate_inputs {expr {[[$iterm getNet] getName] in $common ? [continue] : $iterm}}]
  if {[llength $gate_inputs] == 2 && [llength $others] == 1} {
    lappend holds [lindex $others 0]
  }
}
if {[llength $holds] != 1} {
  error "ECO: found [llength $holds] hold terms of the timer, not one"
}
set stop_pin [lindex $holds 0]
set no_increment [$stop_pin getNet]

# The no-increment term must be high while the timer is full
if {[value_with [sta_pin [driver $no_increment]] [list $timer_full 1]] != 1} {
  error "ECO: [$no_increment getName] is not high while timer_full_q is set"
}
puts "ECO: timer hold term [iterm_name $stop_pin], no-increment net [$no_increment getName]"

# Find the carry into bit 15: the second input of the XNOR that gives the
# next bit 15 from its value. It must be low exactly when bits 14:0 are all
# ones, so that a NOR2 with QN of bit 15 gives the full count.
set top_flop [lindex $timer_flops 15]
set top_values [dict create {*}[repeater_tree [pin_net $top_flop QN] 1]]
set carries {}
foreach cell [get_fanin -to [sta::find_pin "[plain [$top_flop getName]]/D"] -levels 3 -only_cells -flat] {
  set inst [$block findInst [escaped [get_full_name $cell]]]
  if {![regexp {^XN?OR2x} [master $inst]]} {
    continue
  }
  set gate_inputs [inputs $inst]
  set own [lmap iterm $gate_inputs {expr {[dict exists $top_values [$iterm getNet]] ? $iterm : [continue]}}]
  if {[llength $own] == 1} {
    lappend carries [lindex [lmap iterm $gate_inputs {expr {$iterm in $own ? [continue] : [$iterm getNet]}}] 0]
  }
}
if {[llength $carries] != 1} {
  error "ECO: found [llength $carries] carries into timer bit 15, not one"
}
set carry [lindex $carries 0]
set carry_pin [sta_pin [driver $carry]]
set ones [concat {*}[lmap flop [lrange $timer_flops 0 14] {list $flop 1}]]
set one_zero [concat [list [lindex $timer_flops 0] 0] {*}[lmap flop [lrange $timer_flops 1 14] {list $flop 1}]]
if {[value_with $carry_pin $ones] != 0 || [value_with $carry_pin $one_zero] != 1} {
  error "ECO: [$carry getName] is not low exactly when timer bits 14:0 are all ones"
}
puts "ECO: carry into timer bit 15 inverted on [$carry getName]"

# Change 2: write bus on NOP traffic
# Find the data beat 0 term. The gate of the top bits register loads on it
# or in the core reset, so the root of its enable is an OR2 of the two, and
# the data beat 0 term is the input whose fan-in starts at ingress
# registers alone.
set top_gate [lindex [lmap inst [$block getInsts] {
  expr {[string match {u_ingress.u_top_gate*} [plain [$inst getName]]] && [string match ICG* [master $inst]] ? $inst : [continue]}
}] 0]
if {$top_gate eq ""} {
  error "ECO: no clock gate of the top bits register"
}
lassign [tree_root [pin_net $top_gate ENA]] top_enable top_polarity
set top_root [[driver $top_enable] getInst]
if {$top_polarity != 0 || ![string match OR2x* [master $top_root]]} {
  error "ECO: the top bits enable comes from a [master $top_root], not an OR2"
}
set data_beat0 {}
foreach iterm [inputs $top_root] {
  set starts [startpoint_cells [sta_pin $iterm]]
  if {[llength [lsearch -all -not -glob $starts {u_ingress.*}]] == 0} {
    lappend data_beat0 [$iterm getNet]
  }
}
if {[llength $data_beat0] != 1} {
  error "ECO: found [llength $data_beat0] data beat 0 terms at the top bits gate, not one"
}
set data_beat0 [lindex $data_beat0 0]
puts "ECO: data beat 0 term [$data_beat0 getName]"

# Find the selects of open_seq_q. Each bit's next state is an AO32 that
# keeps its own value on B1 B2 and loads A2 A3 on A1. Its load select
# moves to the data beat 0 term and its hold select to the complement, and
# a load value that is not next_q (a shared copy of the bus field) moves to
# next_q's true value.
proc true_value {flop near} {
  set best {}
  foreach iterm [loads [pin_net $flop QN]] {
    set inst [$iterm getInst]
    if {![string match INVx* [master $inst]]} {
      continue
    }
    set gap [distance [centre $inst] $near]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [pin_net $inst Y]]
    }
  }
  if {$best eq ""} {
    error "ECO: no inverter on QN of [$flop getName]"
  }
  return [lindex $best 1]
}

set sequence_moves {}
set sequence_gates {}
set load_selects {}
set hold_selects {}
for {set bit 0} {$bit < 10} {incr bit} {
  set flop [register u_ingress.open_seq_q\[$bit\]]
  set next_flop [register u_ingress.next_q\[$bit\]]
  set gate [[driver [pin_net $flop D]] getInst]
  if {![string match AO32x* [master $gate]]} {
    error "ECO: the next state of open_seq_q\[$bit\] comes from a [master $gate], not an AO32"
  }
  set own [pin_net $gate B1]
  set own_gate [[driver $own] getInst]
  if {![string match INVx* [master $own_gate]] || [pin_net $own_gate A] ne [pin_net $flop QN]} {
    error "ECO: [$gate getName]/B1 is not the true value of open_seq_q\[$bit\]"
  }
  if {[pin_net $gate A2] ne [pin_net $gate A3]} {
    error "ECO: [$gate getName] loads two values"
  }
  lappend load_selects [[pin_net $gate A1] getName]
  lappend hold_selects [[pin_net $gate B2] getName]
  lappend sequence_gates $gate
  set value [pin_net $gate A2]
  set value_gate [[driver $value] getInst]
  if {![string match INVx* [master $value_gate]] || [pin_net $value_gate A] ne [pin_net $next_flop QN]} {
    set next_true [true_value $next_flop [centre $gate]]
    lappend sequence_moves [$gate findITerm A2] $next_true [$gate findITerm A3] $next_true
  }
}
if {[llength [lsort -unique $load_selects]] != 1 || [llength [lsort -unique $hold_selects]] != 1} {
  error "ECO: the open_seq_q bits do not share their selects"
}
if {[dict exists $registers {u_ingress.open_seq_q[10]}]} {
  error "ECO: open_seq_q is wider than 10 bits"
}

# Find the payload enable tree, from the payload gates up to its root, and
# the nets that carry arb_last from its pin
set payload_gates [lmap inst [$block getInsts] {
  expr {[string match {u_ingress.g_payload*u_gate*} [plain [$inst getName]]] && [string match ICG* [master $inst]] ? $inst : [continue]}
}]
set enable_roots [lsort -unique [lmap inst $payload_gates {lindex [tree_root [pin_net $inst ENA]] 0}]]
if {[llength $payload_gates] != 32 || [llength $enable_roots] != 1} {
  error "ECO: [llength $payload_gates] payload gates with [llength $enable_roots] enable roots"
}
set enable_tree [repeater_tree [lindex $enable_roots 0]]
set last_tree [repeater_tree [[$block findBTerm arb_last] getNet]]

# Choose the spare flop of the select. It takes arb_last at the edge of
# last_q, so it is a port register, and its hold from the pin is the
# binding check: the earliest fast-corner leaf arrival among the clusters
# within reach of the payload enable tree and the inverted arb_last wins.
# The enable's setup slack is its worst path's, so each polarity is taken
# from the net with the most slack within reach.
set spare_masters [dict create]
foreach {role spare_master} $spare_cells {
  dict set spare_masters $role $spare_master
}
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> cluster role] && [dict exists $spare_masters $role]} {
    dict set free $cluster $role [$inst getName]
  }
}
proc cluster_point {cluster} {
  return [centre [$::block findInst spare_${cluster}_tie]]
}

set select_reach 40.0
proc reachable {tree polarity point} {
  set best {}
  foreach {net net_polarity} $tree {
    if {$net_polarity != $polarity || [distance [net_point $net] $point] > $::select_reach} {
      continue
    }
    set slack [slack_through $net max slow]
    if {$slack eq ""} {
      continue
    }
    if {$best eq "" || $slack > [lindex $best 0]} {
      set best [list $slack $net]
    }
  }
  return [lindex $best 1]
}

set choices {}
dict for {cluster roles} $free {
  if {![dict exists $roles aoi22]} {
    continue
  }
  set point [cluster_point $cluster]
  set enable [reachable $enable_tree 0 $point]
  set enable_inverted [reachable $enable_tree 1 $point]
  set last_inverted [reachable $last_tree 1 $point]
  if {$enable eq "" || $enable_inverted eq "" || $last_inverted eq ""} {
    continue
  }
  foreach role {flop flop_2} {
    if {[dict exists $roles $role]} {
      set name [dict get $roles $role]
      set arrival [pin_latency [sta::find_pin $name/CLK] core_clk fast]
      lappend choices [list $arrival [distance $point [net_point $last_inverted]] $cluster $role $name \
        $enable $enable_inverted $last_inverted]
    }
  }
}
if {[llength $choices] == 0} {
  error "ECO: no cluster with a free flop and AOI22 lies within $select_reach um of the payload enable and arb_last"
}
set choices [lsort -real -index 0 [lsort -real -index 1 $choices]]
foreach choice [lrange $choices 0 5] {
  puts [format "ECO: select flop candidate %-18s fast-corner leaf arrival %6.1f ps, %5.1f um from arb_last" \
    [lindex $choice 4] [lindex $choice 0] [lindex $choice 1]]
}
lassign [lindex $choices 0] select_arrival select_gap select_cluster select_role select_name \
  enable enable_inverted last_inverted
set select_flop [$block findInst $select_name]
set select_gate [dict get $free $select_cluster aoi22]
dict unset free $select_cluster $select_role
dict unset free $select_cluster aoi22
puts "ECO: select flop $select_name, enable [$enable getName], its complement [$enable_inverted getName],\
 arb_last inverted [$last_inverted getName]"

# Sort the loads of last_q's values. A load whose fan-out ends only at the
# write bus registers (the slice write words and the holding queue parity)
# moves to the select; one that reaches no bus register stays. The next
# state of open_seq_q is left out, as its selects move above. A repeater
# with a mixed fan-out is followed down, and the top bits select, the AND
# of last_q and the inverted open_nop_q, is followed through its output.
proc bus_class {pin} {
  set bus 0
  set other 0
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    set name [get_full_name $end]
    if {[string match */SI $name] || [string match {u_ingress.open_seq_q*/D} $name]} {
      continue
    }
    if {[string match {u_slice?.g_word*word_bits_q*/D} $name] || [string match {u_hold_queue.parity_q*/D} $name]} {
      incr bus
    } else {
      incr other
    }
  }
  return [expr {$bus == 0 ? "none" : ($other == 0 ? "bus" : "mixed")}]
}

set open_nop_inverted [pin_net [register u_ingress.open_nop_q] QN]
proc sort_loads {net polarity} {
  set moves {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[is_repeater $inst]} {
      set class [bus_class [sta::find_pin "[plain [$inst getName]]/Y"]]
    } else {
      set class [bus_class [sta_pin $iterm]]
    }
    switch $class {
      bus {
        lappend moves $iterm $polarity
      }
      none {
      }
      mixed {
        set others [lmap input [inputs $inst] {expr {$input eq $iterm ? [continue] : [$input getNet]}}]
        if {[is_repeater $inst]} {
          lappend moves {*}[sort_loads [pin_net $inst Y] [expr {[string match INV* [master $inst]] ? 1 - $polarity : $polarity}]]
        } elseif {[string match AND2x* [master $inst]] && $polarity == 0 && $others eq [list $::open_nop_inverted]} {
          puts "ECO: [iterm_name $iterm] is the top bits select, followed through its output"
          lappend moves {*}[sort_loads [pin_net $inst Y] 0]
        } else {
          error "ECO: [iterm_name $iterm] reaches the write bus and other registers, so it cannot be moved alone"
        }
      }
    }
  }
  return $moves
}

# Take the spares of the select and the complement of the data beat 0
# term near what they drive
proc take_spare {roles point} {
  set best {}
  dict for {cluster cluster_roles} $::free {
    foreach role $roles {
      if {[dict exists $cluster_roles $role]} {
        set gap [distance $point [cluster_point $cluster]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $cluster $role]
        }
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free $roles spare is left"
  }
  lassign $best gap cluster role
  set name [dict get $::free $cluster $role]
  dict unset ::free $cluster $role
  return $name
}

proc mean_point {iterms} {
  set points [lmap iterm $iterms {centre [$iterm getInst]}]
  return [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
}

# Check that a spare is as the flow left it: every input on its tie, a logic
# output open and a logic cell dont-touch
proc check_spare {name} {
  if {![regexp {^spare_([0-9]+)_(.*)$} $name -> cluster role] || [set inst [$::block findInst $name]] eq "NULL"} {
    error "ECO: no spare cell $name"
  }
  if {[master $inst] ne [dict get $::spare_masters $role]} {
    error "ECO: $name is a [master $inst], not a [dict get $::spare_masters $role]"
  }
  set tie [$::block findNet spare_${cluster}_tie_low]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SI SE} || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      error "ECO: $name/$pin is not on spare_${cluster}_tie_low, so the spare is in use"
    }
    if {[$iterm isOutputSignal] && $pin ne "QN" && [$iterm getNet] ne "NULL"} {
      error "ECO: $name/$pin already drives [[$iterm getNet] getName]"
    }
  }
  if {$role ni {flop flop_2} && ![$inst isDoNotTouch]} {
    error "ECO: $name is not dont-touch, so it may have been changed"
  }
}

# Note every cell and every routed net before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [master $inst] {*}[$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {[set wire [$net getWire]] ne "NULL"} {
    dict set wires_before [$net getName] [list [$wire length] [$wire getLength]]
  }
}

# Worst setup at the slow corner and hold at the fast corner through some
# pins, and at some ends
proc through_slacks {label pins} {
  set setup [lindex [find_timing_paths -through $pins -path_delay max -scenes slow] 0]
  set hold [lindex [find_timing_paths -through $pins -path_delay min -scenes fast] 0]
  return [format "%-24s setup slow %7s ps, hold fast %7s ps" $label \
    [expr {$setup eq "" ? "-" : [format %.1f [get_property $setup slack]]}] \
    [expr {$hold eq "" ? "-" : [format %.1f [get_property $hold slack]]}]]
}
proc end_slacks {label patterns} {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    return [format "%-24s no such end" $label]
  }
  set setup [lindex [find_timing_paths -to $pins -path_delay max -scenes slow] 0]
  set hold [lindex [find_timing_paths -to $pins -path_delay min -scenes fast] 0]
  return [format "%-24s setup slow %7s ps, hold fast %7s ps" $label \
    [expr {$setup eq "" ? "-" : [format %.1f [get_property $setup slack]]}] \
    [expr {$hold eq "" ? "-" : [format %.1f [get_property $hold slack]]}]]
}
proc change_slacks {} {
  set lines {}
  lappend lines [end_slacks timer_q {u_scheduler.timer_q*/D}]
  lappend lines [end_slacks timer_full_q {u_scheduler.timer_full_q*/D}]
  lappend lines [end_slacks open_seq_q {u_ingress.open_seq_q*/D}]
  lappend lines [end_slacks "select flop D" [list $::select_name/D]]
  lappend lines [end_slacks "payload gate enables" {u_ingress.g_payload*u_gate*/ENA}]
  lappend lines [end_slacks "slice 3 write words" {u_slice3.g_word*word_bits_q*/D}]
  lappend lines [end_slacks "holding queue parity" {u_hold_queue.parity_q*/D}]
  lappend lines [end_slacks last_q {u_ingress.last_q*/D}]
  return $lines
}
set c0_slacks [change_slacks]
set summary [timing_summary c0]

# Compare with the wires estimated from the placement before the edits
estimate_parasitics -placement
set c0_estimate [change_slacks]

# Connect the open_seq_q selects and values
set moves {}
set data_beat0_inverted_name [take_spare {inv mux_inv} [mean_point [lmap gate $sequence_gates {$gate findITerm B2}]]]
foreach gate $sequence_gates {
  lappend moves [$gate findITerm A1] $data_beat0
  lappend moves [$gate findITerm B2] c1_data_beat0_n
}
lappend moves {*}$sequence_moves

# Find the bus loads of last_q. Its paths into the open_seq_q next state
# are cut by the moves above, which is why bus_class leaves that end out.
set last_flop [register u_ingress.last_q]
set bus_moves [sort_loads [pin_net $last_flop QN] 1]
if {[llength $bus_moves] == 0} {
  error "ECO: no load of last_q reaches the write bus alone"
}

# Split the bus loads into the two groups that lie farthest apart, each
# with its own inverter of the select near it. The west inverter reads the
# select flop's QN. The flop's x1 output cannot drive the wire to the
# east group as well, so the east inverter reads the complement from the
# output of the strongest inverter of the west group, which the select
# then drives.
set bus_iterms [lmap {iterm polarity} $bus_moves {set iterm}]
set points [lmap iterm $bus_iterms {centre [$iterm getInst]}]
set west [lindex [lsort -real -index 0 $points] 0]
set east [lindex [lsort -real -index 0 $points] end]
set groups [dict create west {} east {}]
foreach {iterm polarity} $bus_moves {
  if {$polarity != 0} {
    error "ECO: [iterm_name $iterm] reads last_q inverted"
  }
  set point [centre [$iterm getInst]]
  dict lappend groups [expr {[distance $point $west] <= [distance $point $east] ? "west" : "east"}] $iterm
}
proc drive_strength {inst} {
  return [expr {[regexp {x([0-9]+)} [master $inst] -> size] ? $size : 0}]
}
set west_inverters [lsort -integer -decreasing -index 0 [lmap iterm [dict get $groups west] {
  set inst [$iterm getInst]
  expr {[string match INVx* [master $inst]] ? [list [drive_strength $inst] $inst] : [continue]}
}]]
set select_drivers {}
dict for {group iterms} $groups {
  if {[llength $iterms] == 0} {
    continue
  }
  set name [take_spare {inv mux_inv} [mean_point $iterms]]
  set source select_qn
  if {$group eq "east" && [llength $west_inverters] > 0} {
    set source [pin_net [lindex $west_inverters 0 1] Y]
    puts "ECO: the east select inverter reads [$source getName] from [[lindex $west_inverters 0 1] getName]"
  }
  lappend select_drivers $group $name $source
  foreach iterm $iterms {
    lappend moves $iterm c1_select_$group
  }
}

# Take the timer spares near the hold term
set timer_point [centre [$stop_pin getInst]]
set timer_full_name [take_spare nor2 $timer_point]
set timer_stop_name [take_spare mux_ao22 [cluster_point [regsub {^spare_([0-9]+)_.*} $timer_full_name {\1}]]]
lappend moves $stop_pin c1_timer_stop

# Gates of the two changes, each with its pins' nets. A name that starts
# with c1_ is a new net, tie is the cluster's own tie-low.
set select_qn [pin_net $select_flop QN]
set changes [dict create]
dict set changes 1 $timer_full_name [list A $carry B [pin_net $top_flop QN] Y c1_timer_full_count]
dict set changes 1 $timer_stop_name [list A1 $no_increment A2 $no_increment B1 c1_timer_full_count B2 c1_timer_full_count \
  Y c1_timer_stop]
dict set changes 2 $data_beat0_inverted_name [list A $data_beat0 Y c1_data_beat0_n]
dict set changes 2 $select_gate [list A1 $enable A2 $last_inverted B1 $enable_inverted B2 $select_qn Y c1_select_next]
dict set changes 2 $select_name [list D c1_select_next]
foreach {group name source} $select_drivers {
  dict set changes 2 $name [list A [expr {$source eq "select_qn" ? $select_qn : $source}] Y c1_select_$group]
}
dict for {change gates} $changes {
  dict for {name pins} $gates {
    check_spare $name
  }
}

# Print what was found
dict for {change gates} $changes {
  dict for {name pins} $gates {
    puts "ECO: change $change [master [$block findInst $name]] $name [join [lmap {pin net} $pins {
      string cat $pin = [expr {[string match c1_* $net] || $net eq "tie" ? $net : [$net getName]}]}] {, }]"
  }
}
foreach {iterm net} $moves {
  puts "ECO: move [iterm_name $iterm] from [[$iterm getNet] getName] to [expr {[string match c1_* $net] ? $net : [$net getName]}]"
}

# Make the connections
global_route -start_incremental
set touched [dict create]
set new_nets [dict create]
proc net_of {key} {
  if {![string match c1_* $key]} {
    return $key
  }
  if {![dict exists $::new_nets $key]} {
    dict set ::new_nets $key [odb::dbNet_create $::block $key]
  }
  return [dict get $::new_nets $key]
}
proc connect {iterm key} {
  set net [net_of $key]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}
dict for {change gates} $changes {
  dict for {name pins} $gates {
    regexp {^spare_([0-9]+)_} $name -> cluster
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    [$block findNet spare_${cluster}_tie_low] setDoNotTouch 0
    foreach {pin key} $pins {
      if {$pin eq "QN"} {
        continue
      }
      connect [$inst findITerm $pin] $key
    }
  }
}
foreach {iterm key} $moves {
  connect $iterm $key
}
dict for {name net} $new_nets {
  if {[llength [loads $net]] == 0} {
    error "ECO: new net $name has no load"
  }
}

# Estimate the new wires from the placement and time the edits before
# routing
estimate_parasitics -placement
set c1_estimate [change_slacks]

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

# Keep the used spares dont-touch, as they were
dict for {change gates} $changes {
  dict for {name pins} $gates {
    regexp {^spare_([0-9]+)_(.*)$} $name -> cluster role
    if {$role ni {flop flop_2}} {
      [$block findInst $name] setDoNotTouch 1
    }
    [$block findNet spare_${cluster}_tie_low] setDoNotTouch 1
  }
}

# Compare every cell with its C0 master, place and orientation
set added 0
set changed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [list [master $inst] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  } else {
    incr kept
  }
}
set removed [expr {[dict size $cells_before] - $kept - $changed}]

# Count the nets whose wires differ from C0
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

# Write the views, then time the extracted C1 wires, first in this
# session and then in one session a corner
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
time_routed_wires $results/final.def
foreach corner $flow_corners {
  read_spef -corner $corner $results/final.spef
}
lappend summary {*}[timing_summary c1]
set c1_slacks [change_slacks]
set moved_pins [get_pins [lmap {iterm key} $moves {iterm_name $iterm}]]
report_checks -path_delay max -scenes slow -through $moved_pins -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/eco_moved_setup.txt
report_checks -path_delay min -scenes fast -through $moved_pins -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/eco_moved_hold.txt
report_checks -path_delay max -scenes slow -to [get_pins $select_name/D] -format full_clock_expanded -digits 1 \
  > $reports/eco_select_setup.txt
report_checks -path_delay min -scenes fast -to [get_pins $select_name/D] -format full_clock_expanded -digits 1 \
  > $reports/eco_select_hold.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold.txt
lappend summary {*}[corner_timing_summary closing $results/final.def]

# Write the summary
set lines {}
dict for {change gates} $changes {
  set masters [lmap name [dict keys $gates] {master [$block findInst $name]}]
  set kinds [lmap kind [lsort -unique $masters] {
    format "%d %s" [llength [lsearch -all $masters $kind]] [regsub {_ASAP7.*} $kind {}]
  }]
  set clusters [lsort -integer -unique [lmap name [dict keys $gates] {regsub {^spare_([0-9]+)_.*} $name {\1}}]]
  lappend lines [format "change %d     %d spare cells (%s) from clusters %s" $change [llength $masters] [join $kinds ", "] \
    [join $clusters " "]]
  dict for {name pins} $gates {
    lappend lines "  $name [join [lmap {pin net} $pins {string cat $pin = [expr {[string match c1_* $net] ? $net : [$net getName]}]}] {, }]"
  }
}
lappend lines "moves        [expr {[llength $moves] / 2}] gate inputs"
foreach {iterm key} $moves {
  lappend lines "  [iterm_name $iterm] to [expr {[string match c1_* $key] ? $key : [$key getName]}]"
}
lappend lines "select flop  $select_name, fast-corner leaf arrival [format %.1f $select_arrival] ps,\
 [format %.1f $select_gap] um from the inverted arb_last"
lappend lines "nets         [dict size $new_nets] new, $rewired C0 and tie nets rewired, $rerouted with wires unlike C0,\
 [llength $moved] of them untouched neighbours"
lappend lines "cells        $added added, $removed removed, $changed moved or resized, $kept as in C0"
lappend lines "drc          $route_violations violations left by the router, $check_violations by the checker on the whole block"
lappend lines "wiring       $wiring_faults faults by metal alone"
lappend lines "antennas     $antenna_violations violations"
lappend lines {*}$summary
foreach {label slacks} [list "C0, extracted" $c0_slacks "C0, placement" $c0_estimate "C1, placement" $c1_estimate \
                          "C1, extracted" $c1_slacks] {
  lappend lines "ends, $label"
  lappend lines {*}[lmap line $slacks {string cat "  " $line}]
}

# Write the spare map of C1, marking the cells that the changes use
set used [dict create]
dict for {change gates} $changes {
  dict for {name pins} $gates {
    dict set used $name $change
  }
}
set spare_rows [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> cluster role]} {
    lassign [$inst getLocation] x y
    dict lappend spare_rows $cluster [format "  %s %s %.3f %.3f%s" [$inst getName] [master $inst] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {[dict exists $used [$inst getName]] ? " used by change [dict get $used [$inst getName]]" : ""}]]
  }
}
set map [open $reports/spares.txt w]
puts $map "# C1 spare cells: [dict size $used] of them used, in clusters\
 [join [lsort -integer -unique [lmap name [dict keys $used] {regsub {^spare_([0-9]+)_.*} $name {\1}}]] {, }]"
puts $map "# cluster, then name master x y of each cell (um, lower left corner) and the change that uses it"
foreach cluster [lsort -integer [dict keys $spare_rows]] {
  puts $map "cluster $cluster"
  puts $map [join [lsort [dict get $spare_rows $cluster]] \n]
}
close $map

set output [open $reports/eco_summary.txt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]

# Stop on a miss. No cell may be added to mend one, so the C1 views are
# taken back and the summary stays for the diagnosis.
set misses {}
if {$added + $removed + $changed > 0} {
  lappend misses "cells changed"
}
if {$route_violations + $check_violations + $wiring_faults + $antenna_violations > 0} {
  lappend misses "routing faults"
}
if {[worst_slack -max -scene slow] < $eco_setup_margin} {
  lappend misses "setup at slow under the $eco_setup_margin ps margin"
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
stage_done c1_eco
