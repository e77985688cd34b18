# Stage reports

# Clock pins of the rising-edge registers of a clock, without macros and
# clock gates, as the port budgets count them
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq $::macro_master} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc macro_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "name == clk"]
}

# Rising-edge latency at a pin, midway between early and late, at one corner
proc pin_latency {pin clock {corner ""}} {
  set words [expr {$corner eq "" ? {} : [list -scene $corner]}]
  sta::with_output_to_variable text [list report_arrival {*}$words -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Late rising slew at a pin, at one corner
proc pin_slew {pin {corner ""}} {
  if {$corner eq ""} {
    return [get_property $pin slew_max_rise]
  }
  return [[lindex [$pin vertices] 0] slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers at the ends of port paths, found from the paths themselves
proc port_register_pins {} {
  set pins [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [[lindex [$path points] end] pin]
    set cell [$end instance]
    if {[get_property $cell ref_name] ne $::macro_master} {
      foreach clock_pin [get_pins -of_objects $cell -filter "name == CLK"] {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [[lindex [$path points] 0] pin]
    set cell [$start instance]
    if {$cell ne "" && [get_property $cell ref_name] ne $::macro_master} {
      foreach clock_pin [get_pins -of_objects $cell -filter "name == CLK"] {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $pins]
}

# Registers that launch the paths into the macro inputs
proc macro_feeding_pins {} {
  set inputs [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "direction == input"]
  set pins [dict create]
  foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set start [[lindex [$path points] 0] pin]
    set cell [$start instance]
    if {$cell ne "" && [get_property $cell ref_name] ne $::macro_master} {
      foreach clock_pin [get_pins -of_objects $cell -filter "name == CLK"] {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $pins]
}

# Summarize each clock at one corner: register latency, port register spread,
# macro lead and the slew at the register clock pins
proc clock_summary {corner} {
  set lines {}
  set port_pins [port_register_pins]
  foreach clock {core_clk axi_clk} {
    set latencies [dict create]
    set worst_slew 0.0
    foreach pin [register_clock_pins $clock] {
      set latency [pin_latency $pin $clock $corner]
      if {$latency ne ""} {
        dict set latencies [get_full_name $pin] $latency
      }
      set worst_slew [expr {max($worst_slew, [pin_slew $pin $corner])}]
    }
    set values [dict values $latencies]
    set average [mean $values]
    set port_spread 0.0
    set port_count 0
    foreach pin $port_pins {
      set name [get_full_name $pin]
      if {[dict exists $latencies $name]} {
        set port_spread [expr {max($port_spread, abs([dict get $latencies $name] - $average))}]
        incr port_count
      }
    }
    lappend lines [format "%-8s %-8s registers %5d, latency %.1f to %.1f ps, mean %.1f, port registers %d within %.1f ps of the mean, clock pin slew up to %.1f ps" \
      $corner $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $average \
      $port_count $port_spread $worst_slew]
    if {$clock eq "core_clk"} {
      set macro_latencies [lmap pin [macro_clock_pins] {pin_latency $pin $clock $corner}]
      set feeding [lmap pin [macro_feeding_pins] {
        set name [get_full_name $pin]
        if {![dict exists $latencies $name]} continue
        dict get $latencies $name
      }]
      lappend lines [format "%-8s %-8s macros %d, latency %.1f to %.1f ps, %.1f ps ahead of the %d registers that drive them" \
        $corner $clock [llength $macro_latencies] [tcl::mathfunc::min {*}$macro_latencies] \
        [tcl::mathfunc::max {*}$macro_latencies] [expr {[mean $feeding] - [mean $macro_latencies]}] [llength $feeding]]
    }
  }
  return $lines
}

# Setup and hold at each corner, and the limits that repair keeps, with
# scan_mode free as in repair_limits
proc timing_summary {stage} {
  set lines {}
  foreach corner $::flow_corners {
    set words [expr {[llength $::flow_corners] > 1 ? [list -scene $corner] : {}}]
    lappend lines [format "%-12s %-8s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" \
      $stage $corner [worst_slack -max {*}$words] [total_negative_slack -max {*}$words] \
      [worst_slack -min {*}$words] [total_negative_slack -min {*}$words]]
  }
  unset_case_analysis [get_ports scan_mode]
  lappend lines [format "%-12s limits   slew %d, capacitance %d, fanout %d violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  set_case_analysis 0 [get_ports scan_mode]
  return $lines
}

# Area of the cells, and how many the tree and the repairs added
proc cell_summary {stage} {
  set counts [dict create clock 0 buffer 0 spare 0 other 0]
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match axi_clk_delay* $name]} {
      dict incr counts clock
    } elseif {[string match spare_* $name]} {
      dict incr counts spare
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      dict incr counts buffer
    } else {
      dict incr counts other
    }
  }
  return [list [format "%-12s cells    %d logic, %d buffers, %d clock tree, %d spare, %.1f um2 of cells" $stage \
    [dict get $counts other] [dict get $counts buffer] [dict get $counts clock] [dict get $counts spare] $area]]
}
