# Power by cell group and unit

set check power_groups
source [file join [file dirname [info script]] layout.tcl]
set run $::env(POWER_RUN)
set figures $::env(POWER_FIGURES)
set match_pct 1.0
set least_annotated 0.95
set top_count 25
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set_thread_count $::env(THREADS)
}

# Take the layout, wires, constraints and total from the run that traced it
if {![file readable $figures]} {
  cannot_run "there is no $figures"
}
set handle [open $figures]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+) (.*)$} $line -> key value]} {
    set figure($key) $value
  }
}
close $handle
foreach key [list def parasitics corner sdc period_ns ${run}_total_mw] {
  if {![info exists figure($key)]} {
    cannot_run "$figures gives no $key"
  }
}
if {$figure(corner) ne "SS"} {
  cannot_run "$figures is at $figure(corner), and this script reads the SS libraries"
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set def [setting POWER_DEF $figure(def)]
set spef $figure(parasitics)
set estimate [expr {$spef eq "placement estimate"}]
set vcd [setting POWER_VCD [file rootname $figures]/$run.vcd]
set scope [setting POWER_SCOPE power_trace/bench/dut]
set reference_total [expr {$figure(${run}_total_mw) / 1000.0}]
set period [expr {$figure(period_ns) * 1e-9}]
set macro_adders {}
if {[info exists figure(macro_adder_mw)]} {
  set macro_adders $figure(macro_adder_mw)
}
foreach path [concat $def [expr {$estimate ? {} : $spef}] $vcd] {
  if {![file readable $path]} {
    cannot_run "there is no $path"
  }
}

# Refuse a layout rebuilt after its wires or its trace
if {!$estimate && [file mtime $spef] < [file mtime $def]} {
  cannot_run "$spef is older than $def"
}
if {[file mtime $vcd] < [file mtime $def]} {
  cannot_run "$def is newer than the trace $vcd; give the layout that the trace was made on (POWER_DEF)"
}
read_layout $def

# Read the slow corner
foreach vt {RVT LVT SLVT} {
  foreach part [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$part
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib

# Read the functional constraints for the drivers, loads and constants of the ports
# With wires from a layout the constraints drop their early macro latency.
set clock_tree_built [expr {!$estimate}]
foreach sdc $figure(sdc) {
  say "reading $sdc"
  read_sdc $sdc
}

# Read the wires
if {$estimate} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  say "no SPEF: wires estimated from placement, so every figure below is an estimate"
} else {
  read_spef $spef
}

# Find the clock ports and whether a tree drives them
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]
set tree_buffers 0
foreach port $clock_ports {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction==input"] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      incr tree_buffers
    }
  }
}

# Take the clocks out once a tree is built, so that the trace gives every clock pin its activity
# With a clock in the session the ungated network takes twice the SDC frequency and ignores the
# trace, whose clock the simulator's 1 ps step stretches (0.944 ns for 0.943 ns). Before the tree
# the clocks stay ideal.
if {$tree_buffers} {
  delete_clock -all
  say "clock tree found at [join $clock_ports {, }]; clocks taken out of the session"
} else {
  say "no clock tree at [join $clock_ports {, }]: the clocks stay ideal, and the tree's power is missing"
}
say "reading $vcd under $scope"
read_vcd -scope $scope $vcd

# Refuse a trace that leaves the pins on default activities
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set from_trace 0
set unannotated 0
regexp -line {^vcd\s+(\d+)\s*$} $annotation -> from_trace
regexp -line {^unannotated\s+(\d+)\s*$} $annotation -> unannotated
set pins [expr {$from_trace + $unannotated}]
set share [expr {$pins ? double($from_trace) / $pins : 0.0}]
say [format "%d of %d pins annotated from the trace (%.1f %%)" $from_trace $pins [expr {100 * $share}]]
if {$share < $least_annotated} {
  cannot_run [format "the trace annotates %.1f %% of the pins, under %.0f %%; it was made on another netlist, or not under %s" \
                [expr {100 * $share}] [expr {100 * $least_annotated}] $scope]
}

# Count the pins by the source of the activity that the power is computed with
foreach pin [get_pins -hierarchical *] {
  incr origin_count([lindex [get_property $pin activity] 2])
}
set origins {}
foreach kind [lsort [array names origin_count]] {
  lappend origins "$kind $origin_count($kind)"
}
say "activity of the pins by source: [join $origins {, }]"

proc density {object} {
  return [lindex [get_property $object activity] 0]
}

proc load_pins {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc output_nets {inst} {
  set nets {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      set net [get_property $pin net]
      if {$net ne "NULL" && $net ne ""} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# The memory model does not mark itself as a macro
proc is_macro {name} {
  global object master macro_master
  return [expr {[get_property $object($name) is_macro] || $master($name) eq $macro_master}]
}

# Collect the cells that have a power model
say "collecting cells"
set cells {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set object($name) $inst
  set master($name) [get_property $inst ref_name]
  lappend cells $name
}
say "[llength $cells] cells with a power model"

# Walk each clock from its port through the tree, the gates and their trees
# Tree cells that feed a gate are above it, and the rest of the ungated tree
# is a branch. Every sink keeps the gate it sits behind.
foreach port $clock_ports {
  set root_density($port) [density [get_ports $port]]
  set queue [list [list [get_nets -of_objects [get_ports $port]] "" "" $port]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate parent domain
    set queue [lrange $queue 1 end]
    foreach pin [load_pins $net] {
      set inst [get_property $pin instance]
      set name [get_full_name $inst]
      if {![info exists master($name)] || [info exists role($name)]} {
        continue
      }
      set clock_domain($name) $domain
      set sink [expr {[get_property $inst is_clock_gate] || [get_property $inst is_sequential] || [is_macro $name]}]
      if {$sink && $parent ne ""} {
        incr sinks($parent)
      }
      if {[get_property $inst is_clock_gate] && [get_property $pin name] eq "CLK"} {
        set role($name) gate
        set gate_of($name) $gate
        set up $parent
        while {$up ne "" && ![info exists feeds_gate($up)]} {
          set feeds_gate($up) 1
          set up $tree_parent($up)
        }
        set open_share($name) 0.0
        set in_density [density $pin]
        if {$in_density > 0} {
          set out_pin [get_pins -of_objects $inst -filter "direction==output"]
          set open_share($name) [expr {[density $out_pin] / $in_density}]
        }
        foreach out [output_nets $inst] {
          lappend queue [list $out $name "" $domain]
        }
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        set role($name) [expr {$gate eq "" ? "tree" : "tree_below"}]
        set gate_of($name) $gate
        set tree_parent($name) $parent
        foreach out [output_nets $inst] {
          lappend queue [list $out $gate [expr {$gate eq "" ? $name : ""}] $domain]
        }
      } elseif {[get_property $inst is_sequential] && [get_property $pin is_register_clock]} {
        set role($name) register
        set gate_of($name) $gate
        set clock_share($name) [expr {[density $pin] / $root_density($domain)}]
      } elseif {[is_macro $name]} {
        set role($name) macro
      } else {
        set role($name) clock_logic
        set gate_of($name) $gate
      }
    }
  }
}

# Find where each hold buffer's input comes from and where its output goes
proc buffer_chain_port {pin step} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_property $pin net]
    if {$net eq "NULL" || $net eq ""} {
      return 0
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return 1
    }
    if {$step eq "back"} {
      set next ""
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
          set next $other
        }
      }
    } else {
      set loads [load_pins $net]
      set next [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
    }
    if {$next eq ""} {
      return 0
    }
    set inst [get_property $next instance]
    if {!([get_property $inst is_buffer] || [get_property $inst is_inverter])} {
      return 0
    }
    set side [expr {$step eq "back" ? "input" : "output"}]
    set pin [get_pins -of_objects $inst -filter "direction==$side"]
  }
  return 0
}

# Sort every cell into its group
say "sorting cells into groups"
foreach name $cells {
  set inst $object($name)
  if {[info exists role($name)]} {
    switch $role($name) {
      gate {
        set group($name) clock_gates
      }
      tree {
        set group($name) [expr {[info exists feeds_gate($name)] ? "clock_tree_above_gates" : "clock_tree_ungated"}]
      }
      tree_below {
        set group($name) clock_tree_below_gates
      }
      register {
        if {$gate_of($name) eq ""} {
          set group($name) [expr {$clock_share($name) > 0 ? "registers_ungated" : "registers_clock_still"}]
        } else {
          set group($name) [expr {$open_share($gate_of($name)) > 0 ? "registers_gate_opens" : "registers_gate_closed"}]
        }
      }
      macro {
        set group($name) macros
      }
      default {
        set group($name) other_logic
      }
    }
  } elseif {[is_macro $name]} {
    set group($name) macros
  } elseif {[get_property $inst is_sequential]} {
    set group($name) registers_off_tree
  } elseif {[string match hold* $name]} {
    set in_pin [get_pins -of_objects $inst -filter "direction==input"]
    set out_pin [get_pins -of_objects $inst -filter "direction==output"]
    if {[buffer_chain_port $in_pin back]} {
      set group($name) hold_buffers_from_inputs
    } elseif {[buffer_chain_port $out_pin ahead]} {
      set group($name) hold_buffers_to_outputs
    } else {
      set group($name) hold_buffers_inside
    }
  } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    set group($name) other_buffers
  } else {
    set group($name) other_logic
  }
}

# Give each cell its unit: the name's own, the gate's for a tree below it,
# else the unit that most of its loads have, then most of its drivers
proc name_unit {name} {
  if {[regexp {^(u_[A-Za-z_]+[0-9]*)\.} $name -> unit]} {
    return $unit
  }
  if {[string match spare_* $name]} {
    return spares
  }
  return ""
}

say "giving cells their units"
set open_cells {}
foreach name $cells {
  set unit($name) [name_unit $name]
  if {$unit($name) ne ""} {
    continue
  }
  if {[info exists role($name)] && $role($name) in {tree_below clock_logic} && $gate_of($name) ne ""} {
    set unit($name) [name_unit $gate_of($name)]
  } elseif {[info exists role($name)] && $role($name) eq "tree"} {
    set unit($name) clock_tree
  }
  if {$unit($name) eq ""} {
    lappend open_cells $name
  }
}
foreach name $open_cells {
  set loads($name) {}
  set drivers($name) {}
  foreach pin [get_pins -of_objects $object($name)] {
    set net [get_property $pin net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set direction [get_property $pin direction]
    foreach other [get_pins -quiet -of_objects $net] {
      set other_name [get_full_name [get_property $other instance]]
      if {$other_name eq $name || ![info exists master($other_name)]} {
        continue
      }
      if {$direction eq "output" && [get_property $other direction] eq "input"} {
        lappend loads($name) $other_name
      } elseif {$direction eq "input" && [get_property $other direction] eq "output"} {
        lappend drivers($name) $other_name
      }
    }
  }
}
proc most_common {names} {
  global unit
  set best ""
  set best_count 0
  foreach name $names {
    if {$unit($name) eq "" || $unit($name) eq "clock_tree"} {
      continue
    }
    set count [incr votes($unit($name))]
    if {$count > $best_count} {
      set best $unit($name)
      set best_count $count
    }
  }
  return $best
}
foreach side {loads drivers} {
  set changed 1
  while {$changed} {
    set changed 0
    set still {}
    foreach name $open_cells {
      set found [most_common [set ${side}($name)]]
      if {$found ne ""} {
        set unit($name) $found
        set changed 1
      } else {
        lappend still $name
      }
    }
    set open_cells $still
  }
}
foreach name $open_cells {
  set unit($name) top
}
say "[llength $open_cells] cells left at the top"

# Add up the power of every group, unit, register bank and gate bank
proc add {table key values} {
  upvar #0 $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0 0.0 0.0 0.0}
  }
  lassign $sums($key) count internal switching leakage total
  lassign $values add_internal add_switching add_leakage add_total
  set sums($key) [list [incr count] [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] \
                    [expr {$leakage + $add_leakage}] [expr {$total + $add_total}]]
}

proc bank {name} {
  if {[string match spare_* $name]} {
    return [regsub -all {[0-9]+} $name {*}]
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return unnamed
  }
  regsub -all {\[[0-9]+\]} $name {[*]} key
  regsub {^u_slice[0-9]} $key {u_slice*} key
  regsub {\$_.*$} $key {} key
  regsub {\.u_cell$} $key {} key
  return $key
}

say "adding up the power of each cell"
set scene [sta::cmd_scene]
foreach name $cells {
  set power [sta::instance_power $object($name) $scene]
  set cell_power($name) $power
  add group_sum $group($name) $power
  add unit_sum [expr {$group($name) eq "macros" ? "macros" : $unit($name)}] $power
  add cross_sum $unit($name)/$group($name) $power
  incr master_count($master($name))
  if {$group($name) in {clock_tree_above_gates clock_tree_ungated clock_gates clock_tree_below_gates}} {
    add domain_sum $clock_domain($name)/$group($name) $power
  }
  if {[info exists sinks($name)]} {
    add leaf_sum leaves $power
    set leaf_sinks [expr {[info exists leaf_sinks] ? $leaf_sinks + $sinks($name) : $sinks($name)}]
  }
  if {[string match registers_* $group($name)]} {
    set key [bank $name]
    add bank_sum $key $power
    set bank_gate($key) [expr {[info exists gate_of($name)] && $gate_of($name) ne "" ? [bank $gate_of($name)] : "ungated"}]
    if {[info exists clock_share($name)]} {
      set bank_clock($key) [expr {[info exists bank_clock($key)] ? $bank_clock($key) + $clock_share($name) : $clock_share($name)}]
    }
  }
  if {$group($name) in {clock_gates clock_tree_below_gates registers_gate_opens registers_gate_closed}} {
    set gate [expr {$group($name) eq "clock_gates" ? $name : $gate_of($name)}]
    add gate_sum [bank $gate]/$group($name) $power
    if {$group($name) eq "clock_gates"} {
      set key [bank $gate]
      set gate_open($key) [expr {[info exists gate_open($key)] ? $gate_open($key) + $open_share($gate) : $open_share($gate)}]
    }
  }
}

# Take the design's own totals
set design [sta::design_power $scene]
set design_total [lindex $design 3]
set macro_total [lindex $design 19]
set pad_total [lindex $design 23]
set cell_total [expr {$design_total - $macro_total - $pad_total}]

# Add the power that the limits state for each macro on top of its Liberty figure
set adder_total 0.0
set adder_text {}
foreach {adder_master adder_mw} $macro_adders {
  set adder_count [expr {[info exists master_count($adder_master)] ? $master_count($adder_master) : 0}]
  set adder_total [expr {$adder_total + $adder_count * $adder_mw / 1000.0}]
  lappend adder_text "$adder_count $adder_master at $adder_mw mW"
}
set macro_with_adder [expr {$macro_total + $adder_total}]

proc mw {watts} {
  return [format "%.4f" [expr {1000.0 * $watts}]]
}

# Macros are left out of the standard-cell total, so they get no share of it
proc cell_pct {key watts} {
  global cell_total
  if {[string match *macros $key] || $cell_total <= 0} {
    return -
  }
  return [format "%.2f" [expr {100.0 * $watts / $cell_total}]]
}

proc table_lines {table prefix keys} {
  upvar #0 $table sums
  set lines {}
  foreach key $keys {
    lassign $sums($key) count internal switching leakage total
    lappend lines [format "%s %s count %d internal_mw %s switching_mw %s leakage_mw %s total_mw %s cell_pct %s" \
                     $prefix $key $count [mw $internal] [mw $switching] [mw $leakage] [mw $total] [cell_pct $key $total]]
  }
  return $lines
}

proc print_table {title table keys} {
  upvar #0 $table sums
  puts ""
  puts [format "%-58s %6s %9s %9s %9s %9s %7s" $title cells internal switching leakage total "% cells"]
  foreach key $keys {
    lassign $sums($key) count internal switching leakage total
    puts [format "%-58s %6d %9s %9s %9s %9s %7s" $key $count [mw $internal] [mw $switching] [mw $leakage] \
            [mw $total] [cell_pct $key $total]]
  }
}

proc by_total {table} {
  upvar #0 $table sums
  set pairs {}
  foreach key [array names sums] {
    lappend pairs [list $key [lindex $sums($key) 4]]
  }
  set keys {}
  foreach pair [lsort -real -decreasing -index 1 $pairs] {
    lappend keys [lindex $pair 0]
  }
  return $keys
}

set group_order {clock_tree_above_gates clock_tree_ungated clock_gates clock_tree_below_gates registers_ungated
  registers_gate_opens registers_gate_closed registers_clock_still registers_off_tree hold_buffers_from_inputs
  hold_buffers_to_outputs hold_buffers_inside other_buffers other_logic macros}
set groups {}
foreach key $group_order {
  if {[info exists group_sum($key)]} {
    lappend groups $key
  }
}
set units [by_total unit_sum]
set banks [by_total bank_sum]
set gate_keys [lsort [array names gate_sum]]
set cross_keys [lsort [array names cross_sum]]

# List the input ports that move in the trace
set moving {}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "input" || [get_full_name $port] in $clock_ports} {
    continue
  }
  if {[density $port] > 0} {
    regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
    incr moving_bits($bus)
  }
}
foreach bus [lsort [array names moving_bits]] {
  lappend moving "$bus:$moving_bits($bus)"
}

# Trace a buffer back through buffers and inverters to the cell or port that drives it
proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [get_property $pin instance]
    }
  }
  return ""
}

# Synthesis names its own cells at the top, so give their master and unit
proc describe {name} {
  global unit master
  if {[string first . $name] < 0 && ![string match spare_* $name]} {
    return "$name ($master($name) in $unit($name))"
  }
  return [bank $name]
}

proc source_of {name} {
  global object source_cache
  set path {}
  set found ""
  set inst $object($name)
  while {$found eq ""} {
    lappend path $name
    set in_pin [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
    set net [get_property $in_pin net]
    if {$net eq "NULL" || $net eq ""} {
      set found unconnected
    } elseif {[llength [set ports [get_ports -quiet -of_objects $net]]]} {
      regsub {\[[0-9]+\]$} [get_full_name [lindex $ports 0]] {} bus
      set found "port $bus"
    } elseif {[set driver [driver_of $net]] eq ""} {
      set found undriven
    } else {
      set name [get_full_name $driver]
      if {[info exists source_cache($name)]} {
        set found $source_cache($name)
      } elseif {![info exists object($name)]} {
        set found $name
      } elseif {!([get_property $driver is_buffer] || [get_property $driver is_inverter]) || [llength $path] > 64} {
        set found [describe $name]
      } else {
        set inst $driver
      }
    }
  }
  foreach step $path {
    set source_cache($step) $found
  }
  return $found
}

# Name the register bank and pin that most loads of a net belong to
proc main_load {net} {
  global object
  set best ""
  set best_count 0
  foreach pin [load_pins $net] {
    set name [get_full_name [get_property $pin instance]]
    if {![info exists object($name)]} {
      continue
    }
    set key "[describe $name]/[get_property $pin name]"
    set count [incr votes($key)]
    if {$count > $best_count} {
      set best $key
      set best_count $count
    }
  }
  return $best
}

# Name a source or sink by its bank, unit or port, with the indices left out
proc coarse {key} {
  if {[regexp {^\S+ \(\S+ in (\S+)\)$} $key -> unit]} {
    return "logic in $unit"
  }
  if {[string match "port *" $key]} {
    return $key
  }
  return [regsub -all {[0-9]+} $key {*}]
}

# Follow a buffer forward through buffers and inverters to the cells or ports that most of its loads reach
proc sink_of {name} {
  global object sink_cache
  if {[info exists sink_cache($name)]} {
    return $sink_cache($name)
  }
  set sink_cache($name) loop
  set net [get_property [lindex [get_pins -of_objects $object($name) -filter "direction==output"] 0] net]
  set keys {}
  if {$net ne "NULL" && $net ne ""} {
    foreach port [get_ports -quiet -of_objects $net] {
      lappend keys "port [regsub {\[[0-9]+\]$} [get_full_name $port] {}]"
    }
    foreach pin [load_pins $net] {
      set inst [get_property $pin instance]
      set load [get_full_name $inst]
      if {![info exists object($load)]} {
        continue
      }
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        lappend keys [sink_of $load]
      } else {
        lappend keys [coarse [describe $load]]
      }
    }
  }
  set best unloaded
  set best_count 0
  foreach key $keys {
    set count [incr votes($key)]
    if {$count > $best_count} {
      set best $key
      set best_count $count
    }
  }
  set sink_cache($name) $best
  return $best
}

# Rank the buffers and logic by switching power and sum it by source
say "tracing the switching of buffers and logic"
set moving_cells {}
foreach name $cells {
  if {$group($name) ni {other_buffers other_logic hold_buffers_from_inputs hold_buffers_to_outputs hold_buffers_inside}} {
    continue
  }
  set switching [lindex $cell_power($name) 1]
  if {$switching <= 0} {
    continue
  }
  lappend moving_cells [list $name $switching]
  set inst $object($name)
  set is_buffer [expr {[get_property $inst is_buffer] || [get_property $inst is_inverter]}]
  set origin($name) [expr {$is_buffer ? [source_of $name] : [describe $name]}]
  add source_sum $origin($name) [list 0.0 $switching 0.0 $switching]
}
set moving_cells [lsort -real -decreasing -index 1 $moving_cells]
set sources [by_total source_sum]

# Sum the data buffers by the bank or port that drives them and the one that they reach
say "following the data buffers from source to sink"
foreach name $cells {
  if {$group($name) ne "other_buffers"} {
    continue
  }
  add route_sum "[coarse [source_of $name]] -> [sink_of $name]" $cell_power($name)
}
set routes [by_total route_sum]
set top_lines {}
foreach entry [lrange $moving_cells 0 [expr {$top_count - 1}]] {
  set name [lindex $entry 0]
  set out_pin [lindex [get_pins -of_objects $object($name) -filter "direction==output"] 0]
  set net [get_property $out_pin net]
  set load_count [llength [load_pins $net]]
  set toggles [expr {[density $out_pin] * $period}]
  lappend top_lines [list $name $master($name) $group($name) [lindex $entry 1] $toggles $load_count $origin($name) \
                       [main_load $net]]
}

# Sum the power of the logic cone in front of the pins named by POWER_FANIN
# The cone stops at registers, macros, clock gates and ports.
set fanin_patterns [setting POWER_FANIN ""]
set fanin_ends 0
foreach pattern $fanin_patterns {
  set queue {}
  foreach pin [get_pins -quiet $pattern] {
    incr fanin_ends
    lappend queue [get_property $pin net]
  }
  if {![llength $queue]} {
    cannot_run "POWER_FANIN names no pin: $pattern"
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || $net eq "" || [llength [get_ports -quiet -of_objects $net]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set name [get_full_name $driver]
    if {[info exists in_cone($name)] || ![info exists object($name)] || [string match registers_* $group($name)] || \
          $group($name) in {macros clock_gates}} {
      continue
    }
    set in_cone($name) 1
    add fanin_sum $group($name) $cell_power($name)
    foreach pin [get_pins -of_objects $driver -filter "direction==input"] {
      lappend queue [get_property $pin net]
    }
  }
}
set fanin_keys [lsort [array names fanin_sum]]

# Print the tables
set domain_keys [lsort [array names domain_sum]]
set notes {}
if {$estimate} {
  lappend notes "estimate: no SPEF, wires estimated from placement"
}
if {!$tree_buffers} {
  lappend notes "no clock tree, so the tree's power is missing and the clock pins are at ideal slew"
}
puts ""
puts "$run: power in mW at SS, % of the standard-cell total [mw $cell_total] mW"
foreach note $notes {
  puts "  $note"
}
puts [format "macros: %s mW from Liberty, %s mW with the stated adder (%s)" [mw $macro_total] [mw $macro_with_adder] \
        [expr {[llength $adder_text] ? [join $adder_text {, }] : {none stated}}]]
puts [format "total: %s mW from Liberty, %s mW with the macro adder" [mw $design_total] \
        [mw [expr {$design_total + $adder_total}]]]
print_table "group" group_sum $groups
print_table "clock tree and gates by domain" domain_sum $domain_keys
print_table "unit" unit_sum $units
print_table "register bank (top 30)" bank_sum [lrange $banks 0 29]
print_table "gate bank / group" gate_sum $gate_keys
print_table "unit / group" cross_sum $cross_keys
if {![info exists leaf_sum(leaves)]} {
  set leaf_sum(leaves) {0 0.0 0.0 0.0 0.0}
  set leaf_sinks 0
}
lassign $leaf_sum(leaves) leaf_count - - - leaf_total
set per_sink [expr {$leaf_sinks ? 1e6 * $leaf_total / $leaf_sinks : 0.0}]
puts ""
puts [format "ungated tree leaves: %d cells drive %d gates, registers and macros, %s mW, %.3f uW a sink" $leaf_count $leaf_sinks \
        [mw $leaf_total] $per_sink]
puts "input ports that move (bus:bits): [expr {[llength $moving] ? [join $moving { }] : {none}}]"
puts ""
puts [format "%-58s %10s %14s" "register bank" "mean clock" "gate"]
foreach key [lrange $banks 0 29] {
  set count [lindex $bank_sum($key) 0]
  set clock [expr {[info exists bank_clock($key)] ? $bank_clock($key) / $count : 0.0}]
  puts [format "%-58s %10.3f %s" $key $clock $bank_gate($key)]
}
puts ""
puts [format "%-58s %6s %10s" "gate bank" gates "mean open"]
foreach key [lsort [array names gate_open]] {
  set count [lindex $gate_sum($key/clock_gates) 0]
  puts [format "%-58s %6d %10.3f" $key $count [expr {$gate_open($key) / $count}]]
}
if {[llength $fanin_keys]} {
  print_table "cone in front of $fanin_ends pins ($fanin_patterns)" fanin_sum $fanin_keys
}
print_table "data buffers by source -> sink (top 20)" route_sum [lrange $routes 0 19]
puts ""
puts [format "%-58s %6s %9s" "source of buffer and logic switching (top 20)" cells "switching"]
foreach key [lrange $sources 0 19] {
  lassign $source_sum($key) count - switching
  puts [format "%-58s %6d %9s" $key $count [mw $switching]]
}
puts ""
puts "buffers and logic by switching power (top $top_count): cell, master, group, uW, toggles a cycle, loads, source, main load"
foreach entry $top_lines {
  lassign $entry name cell_master cell_group switching toggles load_count source load
  puts [format "  %s %s %s %.2f %.3f %d %s %s" $name $cell_master $cell_group [expr {1e6 * $switching}] $toggles $load_count \
          $source $load]
}

# Check that the groups and the units add up to this session's total and to the traced run's
set group_total 0.0
foreach key $groups {
  set group_total [expr {$group_total + [lindex $group_sum($key) 4]}]
}
set unit_total 0.0
foreach key $units {
  set unit_total [expr {$unit_total + [lindex $unit_sum($key) 4]}]
}
set misses {}
foreach {label sum} [list groups $group_total units $unit_total] {
  foreach {total_name total} [list "the design total" $design_total "the total of $figures" $reference_total] {
    set off [expr {$total > 0 ? 100.0 * abs($sum - $total) / $total : 100.0}]
    say [format "%s add up to %s mW, %.3f %% off %s %s mW" $label [mw $sum] $off $total_name [mw $total]]
    if {$off > $match_pct} {
      lappend misses [format "the %s add up to %s mW, %.2f %% off %s %s mW" $label [mw $sum] $off $total_name \
                        [mw $total]]
    }
  }
}

set lines [list "run $run" "figures $figures" "def $def" "parasitics $spef" "trace $vcd" "scope $scope" "corner SS" \
             [format "annotated_pct %.2f" [expr {100 * $share}]] "design_total_mw [mw $design_total]" \
             "macro_mw [mw $macro_total]" "pad_mw [mw $pad_total]" "cell_total_mw [mw $cell_total]" \
             "reference_total_mw [mw $reference_total]" "group_sum_mw [mw $group_total]" \
             "unit_sum_mw [mw $unit_total]" "macro_adder_mw [mw $adder_total]" \
             "macro_with_adder_mw [mw $macro_with_adder]" "total_with_adder_mw [mw [expr {$design_total + $adder_total}]]" \
             "estimate [expr {$estimate ? "placement" : "none"}]" "clock_tree [expr {$tree_buffers ? "built" : "none"}]" \
             "activity_sources [join $origins { }]"]
set lines [concat $lines [table_lines group_sum group $groups] [table_lines unit_sum unit $units] \
             [table_lines bank_sum bank $banks] [table_lines gate_sum gate $gate_keys] \
             [table_lines cross_sum unit_group $cross_keys] [table_lines domain_sum domain $domain_keys] \
             [table_lines route_sum route $routes]]
lappend lines [format "leaves cells %d sinks %d total_mw %s per_sink_uw %.3f" $leaf_count $leaf_sinks \
                 [mw $leaf_total] $per_sink]
lappend lines "moving_inputs [join $moving { }]"
foreach key $banks {
  set count [lindex $bank_sum($key) 0]
  set clock [expr {[info exists bank_clock($key)] ? $bank_clock($key) / $count : 0.0}]
  lappend lines [format "bank_clock %s share %.4f gate %s" $key $clock $bank_gate($key)]
}
foreach key [lsort [array names gate_open]] {
  set count [lindex $gate_sum($key/clock_gates) 0]
  lappend lines [format "gate_open %s gates %d share %.4f" $key $count [expr {$gate_open($key) / $count}]]
}
if {[llength $fanin_keys]} {
  lappend lines "fanin_pins $fanin_ends $fanin_patterns"
  set lines [concat $lines [table_lines fanin_sum fanin $fanin_keys]]
}
foreach key $sources {
  lassign $source_sum($key) count - switching
  lappend lines [format "source %s cells %d switching_mw %s" $key $count [mw $switching]]
}
foreach entry $top_lines {
  lassign $entry name cell_master cell_group switching toggles load_count source load
  lappend lines [format "top %s master %s group %s switching_uw %.3f toggles %.4f loads %d source %s load %s" $name \
                   $cell_master $cell_group [expr {1e6 * $switching}] $toggles $load_count $source $load]
}
set summary "$run [mw $cell_total] mW standard-cell power in [llength $groups] groups"
if {[llength $notes]} {
  append summary " ([join $notes {; }])"
}
finish [expr {[llength $misses] == 0}] $summary [join $misses "; "] $lines
