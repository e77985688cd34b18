# B0 metal-only ECO

set flow_corners {slow fast typical}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
load_step $::env(A0_ODB)
set block [ord::get_db_block]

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
    error "ECO: found no single register $name in the A0 database"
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

proc sta_pin {iterm} {
  return [sta::find_pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# A register's true value is taken from an inverter on its QN. Where repair
# has left several, each gives the same value, so the one nearest the spare
# gate that reads it is taken.
proc true_value {flop near} {
  lassign [centre [$::block findInst $near]] near_x near_y
  set best {}
  foreach iterm [loads [pin_net $flop QN]] {
    set inst [$iterm getInst]
    if {![string match INVx* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [pin_net $inst Y]]
    }
  }
  if {$best eq ""} {
    error "ECO: no inverter on QN of [$flop getName]"
  }
  return [lindex $best 1]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc startpoint_cells {pin} {
  return [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only -flat] {get_full_name [$start instance]}]]
}

# Find the A0 nets of change 1
set found [dict create]
set push_flop [register u_header_decoder.push_q]
dict set found push_next [pin_net $push_flop D]
if {[llength [loads [dict get $found push_next]]] != 1} {
  error "ECO: the next state of push_q has loads besides push_q"
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set found header_seq_$bit [pin_net [register u_header_decoder.decoded_seq_q\[$bit\]] D]
  dict set found record_inverted_$bit [pin_net [register u_scheduler.record_seq_q\[$bit\]] QN]
}
if {[dict exists $registers {u_header_decoder.decoded_seq_q[10]}] || [dict exists $registers {u_scheduler.record_seq_q[10]}]} {
  error "ECO: the sequence registers are wider than 10 bits"
}

# Find the A0 nets of change 2
# Take the read data bit 5 input that carries the register chosen by the
# read address, which is the only one whose fan-in reaches that address
set read_flop [register {u_csr.rdata_q[5]}]
set read_gate [[driver [pin_net $read_flop D]] getInst]
set read_pins {}
foreach iterm [$read_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
      [lsearch -glob [startpoint_cells [sta_pin $iterm]] {u_csr.read_address_q*}] >= 0} {
    lappend read_pins $iterm
  }
}
if {[llength $read_pins] != 1 || [llength [loads [[lindex $read_pins 0] getNet]]] != 1} {
  error "ECO: found no single read value of bit 5 with one load at [$read_gate getName]"
}
set read_pin [lindex $read_pins 0]
dict set found read_value_5 [$read_pin getNet]

# Find whether the read data bit follows that input or its complement. The
# gate's other inputs are held at each value in turn until the input alone
# decides the bit.
set read_d [sta_pin [$read_flop findITerm D]]
set read_input [sta_pin $read_pin]
set other_inputs [lmap iterm [$read_gate getITerms] {
  expr {[$iterm isInputSignal] && $iterm ne $read_pin && [$iterm getNet] ne "NULL" ? [sta_pin $iterm] : [continue]}
}]
set read_polarity {}
for {set values 0} {$values < (1 << [llength $other_inputs]) && $read_polarity eq ""} {incr values} {
  set bit 0
  foreach pin $other_inputs {
    set_case_analysis [expr {($values >> $bit) & 1}] $pin
    incr bit
  }
  set follows {}
  foreach value {0 1} {
    set_case_analysis $value $read_input
    lappend follows [sta::pin_sim_logic_value $read_d]
    unset_case_analysis $read_input
  }
  foreach pin $other_inputs {
    unset_case_analysis $pin
  }
  if {$follows eq {0 1}} {
    set read_polarity true
  } elseif {$follows eq {1 0}} {
    set read_polarity inverted
  }
}
if {$read_polarity eq ""} {
  error "ECO: the read data bit 5 follows [$read_gate getName] input [[$read_pin getMTerm] getName] in no case"
}
puts "ECO: read data bit 5 is the [expr {$read_polarity eq "true" ? "value" : "complement"}] of [[$read_pin getNet] getName]"

# Find the core reset by what it does. Holding the synchronizer's output at
# reset must clear the next state of STATUS bits 4 to 0, and a net near them
# that follows the reset in both values carries it. The reset reaches the
# bits through buffers of its own, so the one of these nets nearest STATUS
# bit 4 is taken.
set status_flops [lmap bit {0 1 2 3 4} {register u_csr.status_q\[$bit\]}]
if {[dict exists $registers {u_csr.status_q[5]}]} {
  error "ECO: the A0 database already has STATUS bit 5"
}
set reset_root [sta_pin [[register u_core_reset_sync.logic_reset_q] findITerm QN]]
set candidates {}
foreach flop $status_flops {
  foreach cell [get_fanin -to [sta_pin [$flop findITerm D]] -levels 4 -only_cells -flat] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      lappend candidates [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set candidates [lsort -unique $candidates]
set values [dict create]
foreach {root_value reset_value} {0 1 1 0} {
  set_case_analysis $root_value $reset_root
  if {$reset_value} {
    set cleared [lmap flop $status_flops {sta::pin_sim_logic_value [sta_pin [$flop findITerm D]]}]
    if {[lsort -unique $cleared] ne "0"} {
      unset_case_analysis $reset_root
      error "ECO: the core reset does not clear STATUS bits 4 to 0 ($cleared)"
    }
  }
  foreach name $candidates {
    dict lappend values $name [sta::pin_sim_logic_value [sta_pin [driver [$block findNet [escaped $name]]]]]
  }
  unset_case_analysis $reset_root
}
set status_point [centre [lindex $status_flops end]]
set best {}
dict for {name pair} $values {
  if {$pair ne {1 0}} {
    continue
  }
  set gap [distance $status_point [centre [[driver [$block findNet [escaped $name]]] getInst]]]
  if {$best eq "" || $gap < [lindex $best 0]} {
    set best [list $gap $name]
  }
}
if {$best eq ""} {
  error "ECO: found no net near STATUS that follows the core reset"
}
puts "ECO: [llength [lmap {name pair} $values {expr {$pair eq {1 0} ? $name : [continue]}}]] nets near STATUS follow the core reset, [lindex $best 1] is nearest"
set core_reset [$block findNet [escaped [lindex $best 1]]]
set reset_start [startpoint_cells [sta_pin [driver $core_reset]]]
if {[llength $reset_start] != 1 || ![string match u_core_reset_sync.* [lindex $reset_start 0]]} {
  error "ECO: the STATUS reset [lindex $best 1] does not come from the core reset synchronizer alone"
}
dict set found core_reset $core_reset

# Find the read address decode of STATUS (address 0) by its values. The QN
# of each address flop is held at each value in turn.
set address_flops [lmap bit {2 3 4 5 6 7} {register u_csr.read_address_q\[$bit\]}]
set address_pins [lmap flop $address_flops {sta_pin [$flop findITerm QN]}]
set address_names [lsort [lmap flop $address_flops {plain [$flop getName]}]]
set candidates {}
foreach cell [get_fanout -from $address_pins -levels 4 -only_cells -flat] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[startpoint_cells $pin] eq $address_names} {
      lappend candidates $pin
    }
  }
}
set not_status {}
foreach pin $candidates {
  set matches 1
  for {set address 0} {$address < 64 && $matches} {incr address} {
    for {set bit 0} {$bit < 6} {incr bit} {
      set_case_analysis [expr {1 - (($address >> $bit) & 1)}] [lindex $address_pins $bit]
    }
    if {[sta::pin_sim_logic_value $pin] ne [expr {$address != 0}]} {
      set matches 0
    }
  }
  if {$matches} {
    lappend not_status [get_full_name [get_nets -of_objects $pin]]
  }
}
foreach pin $address_pins {
  unset_case_analysis $pin
}
puts "ECO: [llength $candidates] decodes of the read address tried, [llength $not_status] high for every address but STATUS ($not_status)"
if {[llength $not_status] != 1} {
  error "ECO: found no single net that is low for the STATUS address alone"
}
dict set found not_status [$block findNet [escaped [lindex $not_status 0]]]

# Gates of the two changes in the order of their data flow, each with its
# spare role and its pins' nets. A net named in found is an A0 net, tie a
# cluster's own tie-low, and any other name a new net.
set gate_lists {
  1 {
    xor_0      xor2     {A header_seq_0 B record_inverted_0 Y equal_0}
    xor_1      xor2     {A header_seq_1 B record_inverted_1 Y equal_1}
    xor_2      xor2     {A header_seq_2 B record_inverted_2 Y equal_2}
    xor_3      xor2     {A header_seq_3 B record_inverted_3 Y equal_3}
    xor_4      xor2     {A header_seq_4 B record_inverted_4 Y equal_4}
    xor_5      xor2     {A header_seq_5 B record_inverted_5 Y equal_5}
    xor_6      xor2     {A header_seq_6 B record_inverted_6 Y equal_6}
    xor_7      xor2     {A header_seq_7 B record_inverted_7 Y equal_7}
    xor_8      xor2     {A header_seq_8 B record_inverted_8 Y equal_8}
    xor_9      xor2     {A header_seq_9 B record_inverted_9 Y equal_9}
    pair_0_1   nand2    {A equal_0 B equal_1 Y differ_0_1}
    pair_2_3   nand2    {A equal_2 B equal_3 Y differ_2_3}
    pair_4_5   nand2    {A equal_4 B equal_5 Y differ_4_5}
    pair_6_7   nand2    {A equal_6 B equal_7 Y differ_6_7}
    pair_8_9   nand2    {A equal_8 B equal_9 Y differ_8_9}
    quad_0_3   nor2     {A differ_0_1 B differ_2_3 Y equal_0_3}
    quad_4_7   nor2     {A differ_4_5 B differ_6_7 Y equal_4_7}
    octet      nand2    {A equal_0_3 B equal_4_7 Y differ_0_7}
    repeat     nor2     {A differ_0_7 B differ_8_9 Y repeated}
    allow      nand2    {A repeated B record_valid Y push_allowed}
    push       mux_ao22 {A1 push_next A2 push_allowed B1 tie B2 tie Y push_next_b0}
  }
  2 {
    stall      inv      {A flop_qn Y stall_status}
    clear      nand2    {A status_write B write_data_5 Y no_clear}
    hold       aoi22    {A1 stall_status A2 no_clear B1 count_event_6 B2 count_event_6 Y status_low}
    next       nor2     {A status_low B core_reset Y status_next}
    status     flop     {D status_next}
    select_inv mux_inv  {A not_status Y status_select}
    select     mux_ao22 {A1 stall_status A2 status_select B1 read_value_5 B2 read_value_5 Y read_value_5_b0}
  }
}

# Where the read input carries the complement, keep it low for a set
# sticky bit at the STATUS address: it stays high only while the flop's QN
# is high or another address is read.
if {$read_polarity eq "inverted"} {
  dict set gate_lists 2 [list {*}[lrange [dict get $gate_lists 2] 0 end-6] \
    select mux_ao22 {A1 read_value_5 A2 flop_qn B1 read_value_5 B2 not_status Y read_value_5_b0}]
}

# Place each A0 net at the register it comes from, for choosing spares
set net_points [dict create]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set net_points header_seq_$bit [centre [register u_header_decoder.decoded_seq_q\[$bit\]]]
  dict set net_points record_inverted_$bit [centre [register u_scheduler.record_seq_q\[$bit\]]]
}
dict set net_points record_valid [centre [register u_scheduler.record_valid_q]]
dict set net_points push_next [centre $push_flop]
dict set net_points count_event_6 [centre [register {u_csr.count_event_q[6]}]]
dict set net_points status_write [centre [register u_csr.status_write_q]]
dict set net_points write_data_5 [centre [register {u_csr.write_data_q[5]}]]
dict set net_points read_value_5 [centre $read_flop]
dict set net_points core_reset [centre [[driver $core_reset] getInst]]
dict set net_points not_status [centre [[driver [dict get $found not_status]] getInst]]

# Take each register's true value from an inverter on its QN. Where the
# A0 netlist has none, a spare NAND2 with both inputs on QN gives it, ahead
# of the gates that read it.
set true_values {
  record_valid  u_scheduler.record_valid_q  allow
  count_event_6 {u_csr.count_event_q[6]}    hold
  status_write  u_csr.status_write_q        clear
  write_data_5  {u_csr.write_data_q[5]}     clear
}
set made_true {}
foreach {key register reader} $true_values {
  set flop [register $register]
  set inverters [lmap iterm [loads [pin_net $flop QN]] {
    expr {[string match INVx* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {[llength $inverters] > 0} {
    continue
  }
  set change [expr {$key eq "record_valid" ? 1 : 2}]
  dict set found ${key}_inverted [pin_net $flop QN]
  dict set net_points ${key}_inverted [centre $flop]
  dict set gate_lists $change [list ${key}_true nand2_2 [list A ${key}_inverted B ${key}_inverted Y $key] \
    {*}[dict get $gate_lists $change]]
  lappend made_true $key
  puts "ECO: [$flop getName] has no inverter on QN, so a spare NAND2 gives its true value"
}

# Index the spare clusters by the cells they still have free
set spare_masters [dict create]
foreach {role master} $spare_cells {
  dict set spare_masters $role $master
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

# Take the nearest free spare of a role to the mean point of the nets that
# a gate reads
proc take_spare {role inputs} {
  set points [lmap key $inputs {expr {[dict exists $::net_points $key] ? [dict get $::net_points $key] : [continue]}}]
  if {[llength $points] == 0} {
    error "ECO: no input of a $role spare has a place"
  }
  set point [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
  set best {}
  dict for {cluster roles} $::free {
    if {[dict exists $roles $role]} {
      set gap [distance $point [cluster_point $cluster]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $cluster]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free $role spare is left"
  }
  set cluster [lindex $best 1]
  set name [dict get $::free $cluster $role]
  dict unset ::free $cluster $role
  return $name
}

# Change 1 takes each gate near what it reads. Change 2 holds a register
# that feeds back through its own gates, so all its gates come from the one
# cluster nearest the STATUS register.
set changes [dict create]
foreach {label role pins} [dict get $gate_lists 1] {
  set name [take_spare $role [lmap {pin key} $pins {expr {$pin in {Y QN} ? [continue] : $key}}]]
  dict set changes 1 $name $pins
  dict set labels $label $name
  foreach {pin key} $pins {
    if {$pin eq "Y"} {
      dict set net_points $key [centre [$block findInst $name]]
    }
  }
}
set status_point [centre [register {u_csr.status_q[4]}]]
set roles [lsort -unique [lmap {label role pins} [dict get $gate_lists 2] {set role}]]
set best {}
dict for {cluster free_roles} $free {
  if {[llength [lmap role $roles {expr {[dict exists $free_roles $role] ? $role : [continue]}}]] == [llength $roles]} {
    set gap [distance $status_point [cluster_point $cluster]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $cluster]
    }
  }
}
if {$best eq ""} {
  error "ECO: no cluster has every spare of change 2 free"
}
foreach {label role pins} [dict get $gate_lists 2] {
  set name [dict get $free [lindex $best 1] $role]
  dict set changes 2 $name $pins
  dict set labels $label $name
}
dict unset free [lindex $best 1]
set status_flop_name [dict get $labels status]
puts "ECO: spares [join [lmap {label name} $labels {string cat $label = $name}] {, }]"

# Read each register's true value near the spare that takes it
foreach {key register reader} $true_values {
  if {$key ni $made_true} {
    dict set found $key [true_value [register $register] [dict get $labels $reader]]
  }
}
dict set found flop_qn [pin_net [$block findInst $status_flop_name] QN]

# Check that each spare is as the flow left it: every input on its tie, the
# logic outputs open and the logic cells dont-touch
dict for {change gates} $changes {
  dict for {name pins} $gates {
    if {![regexp {^spare_([0-9]+)_(.*)$} $name -> cluster role] || [set inst [$block findInst $name]] eq "NULL"} {
      error "ECO: no spare cell $name"
    }
    if {[[$inst getMaster] getName] ne [dict get $spare_masters $role]} {
      error "ECO: $name is a [[$inst getMaster] getName], not a [dict get $spare_masters $role]"
    }
    set tie [$block findNet spare_${cluster}_tie_low]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SI SE} || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne $tie} {
        error "ECO: $name/$pin is not on spare_${cluster}_tie_low, so the spare is in use"
      }
      if {[$iterm isOutputSignal] && $pin ne "QN" && $net ne "NULL"} {
        error "ECO: $name/$pin already drives [$net getName]"
      }
    }
    if {$role ne "flop" && ![$inst isDoNotTouch]} {
      error "ECO: $name is not dont-touch, so it may have been changed"
    }
  }
}

# Print what was found
dict for {key net} $found {
  puts [format "ECO: %-18s %s" $key [$net getName]]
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

# Time the A0 wires at the ends that the changes reach
proc end_slacks {} {
  set ends {
    push_q          {u_header_decoder.push_q$*/D}
    position_q      {u_scheduler.position_q*/D}
    ends_pass_q     {u_scheduler.ends_pass_q$*/D}
    frees_record_q  {u_scheduler.frees_record_q$*/D}
    stale_q         {u_header_decoder.stale_q$*/D}
    decoded_seq_q   {u_header_decoder.decoded_seq_q*/D}
    rdata_q[5]      {u_csr.rdata_q[5]$*/D}
  }
  lappend ends {status_q[5]} [list $::status_flop_name/D {u_csr.status_q[5]$*/D}]
  set lines {}
  foreach {label patterns} $ends {
    set pins [get_pins -quiet $patterns]
    set setup [lindex [find_timing_paths -to $pins -path_delay max -scenes slow] 0]
    set hold [lindex [find_timing_paths -to $pins -path_delay min -scenes fast] 0]
    lappend lines [format "%-15s setup slow %7s ps, hold fast %7s ps" $label \
      [expr {$setup eq "" ? "-" : [format %.1f [get_property $setup slack]]}] \
      [expr {$hold eq "" ? "-" : [format %.1f [get_property $hold slack]]}]]
  }
  return $lines
}
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [timing_summary a0]
set a0_ends [end_slacks]

# Connect the spare gates
global_route -start_incremental
set touched [dict create]
set new_nets {}
set gate_counts {}
dict for {change gates} $changes {
  set masters {}
  dict for {name pins} $gates {
    regexp {^spare_([0-9]+)_} $name -> cluster
    set inst [$block findInst $name]
    set tie [$block findNet spare_${cluster}_tie_low]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    foreach {pin key} $pins {
      set iterm [$inst findITerm $pin]
      if {$key eq "tie"} {
        continue
      }
      if {[dict exists $found $key]} {
        set net [dict get $found $key]
      } elseif {[set net [$block findNet b0_$key]] eq "NULL"} {
        set net [odb::dbNet_create $block b0_$key]
        lappend new_nets $net
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched [$net getName] $net
    }
    lappend masters [[$inst getMaster] getName]
  }
  lappend gate_counts $change $masters
}

# Move push_q and the read data bit 5 input onto the new gates
foreach {iterm key} [list [$push_flop findITerm D] push_next_b0 $read_pin read_value_5_b0] {
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet b0_$key]
}
foreach net $new_nets {
  if {[llength [loads $net]] == 0} {
    error "ECO: new net [$net getName] has no load"
  }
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

# Keep the spare flop's name unless B0_FLOP_NAME gives the B0 register's.
# The frozen check of the sign-off takes a renamed cell as one removed and
# one added, in the placement and in the clock tree.
set flop_name [expr {[info exists ::env(B0_FLOP_NAME)] ? [escaped $::env(B0_FLOP_NAME)] : ""}]
if {$flop_name ne ""} {
  [$block findInst $status_flop_name] rename $flop_name
  dict set cells_before $flop_name [dict get $cells_before $status_flop_name]
  dict unset cells_before $status_flop_name
}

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
    set inst [$block findInst [expr {$name eq $status_flop_name && $flop_name ne "" ? $flop_name : $name}]]
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    [$block findNet spare_${cluster}_tie_low] setDoNotTouch 1
  }
}

# Compare every cell with its A0 master, place and orientation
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

# Count the nets whose wires differ from A0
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

# Time the extracted B0 wires at every corner
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
lappend summary {*}[timing_summary b0]
set b0_ends [end_slacks]
report_checks -path_delay max -scenes slow -through [get_pins [dict get $labels repeat]/Y] -fields {slew capacitance fanout} \
  -digits 1 > $reports/eco_compare_path.txt
report_checks -path_delay max -scenes slow -to [get_pins -of_objects [get_cells {u_header_decoder.push_q$*}] -filter "name == D"] \
  -fields {slew capacitance fanout} -digits 1 > $reports/eco_push_path.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold.txt

# Write the summary
set lines {}
foreach {change masters} $gate_counts {
  set kinds [lmap master [lsort -unique $masters] {
    format "%d %s" [llength [lsearch -all $masters $master]] [regsub {_ASAP7.*} $master {}]
  }]
  set clusters [lsort -integer -unique [lmap name [dict keys [dict get $changes $change]] {regsub {^spare_([0-9]+)_.*} $name {\1}}]]
  lappend lines [format "change %d     %d spare cells (%s) from clusters %s" $change [llength $masters] [join $kinds ", "] [join $clusters " "]]
}
lappend lines "nets         [llength $new_nets] new, $rewired A0 and tie nets rewired, $rerouted with wires unlike A0, [llength $moved] of them untouched neighbours"
lappend lines "cells        $added added, $removed removed, $changed moved or resized, $kept as in A0"
lappend lines "flop         $status_flop_name [expr {$flop_name eq "" ? "keeps its name" : "renamed [plain $flop_name]"}]"
lappend lines "drc          $route_violations violations left by the router, $check_violations by the checker on the whole block"
lappend lines "wiring       $wiring_faults faults by metal alone"
lappend lines "antennas     $antenna_violations violations"
lappend lines {*}$summary
lappend lines "ends at the A0 wires"
lappend lines {*}[lmap line $a0_ends {string cat "  a0 " $line}]
lappend lines "ends at the B0 wires"
lappend lines {*}[lmap line $b0_ends {string cat "  b0 " $line}]

set output [open $reports/eco_summary.txt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]

# Stop on a miss. No cell may be added to mend one, so the B0 views are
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
stage_done b0_eco
