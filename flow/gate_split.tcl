# Clock gate copies by location

# Give each cluster of a gate's registers a copy of the gate, placed at the
# cluster's centre, with the same clock, enable and test enable. A gate
# whose registers spread over the block otherwise stands above a tree of
# its own and gets its clock early, which its enable path pays for.
proc cluster_by_location {pins size span} {
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $pins] == 1 || ([llength $pins] <= $size && max($width, $height) <= $span * $dbu)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -command [list compare_along $axis] $pins]

  # Cut at a multiple of the cluster size where the count decides, so that
  # clusters come out full, and in the middle where the span does
  if {[llength $pins] > $size} {
    set half [expr {int(ceil([llength $sorted] / 2.0 / $size)) * $size}]
  } else {
    set half [expr {[llength $sorted] / 2}]
  }
  return [concat [cluster_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
            [cluster_by_location [lrange $sorted $half end] $size $span]]
}

proc compare_along {axis left right} {
  return [expr {[lindex [$left getAvgXY] $axis] - [lindex [$right getAvgXY] $axis]}]
}

proc centre_of {pins} {
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

proc split_clock_gates {pattern size span} {
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
      }
    }
    set clusters [cluster_by_location $sinks $size $span]
    incr gates

    # Keep the first cluster on the gate itself, moved to its centre
    lassign [centre_of [lindex $clusters 0]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # Give every other cluster a copy
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
      foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [centre_of $cluster] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  if {$gates == 0} {
    error "no clock gate matches $pattern"
  }
  puts "Clock gates: $gates gates matching $pattern split into clusters of up to $size registers and $span um, $copies copies added"
}

# Move gates to the leaves of the tree
# The tree builder puts a tree of its own below each gate and clocks the
# gate early by that tree's delay. For the gates given, the registers are
# hung on the gate directly, and the gate's clock pin is moved to the tree
# net nearby whose arrival brings the registers to the mean arrival less a
# lead.
proc gate_sinks {net buffers_name} {
  upvar $buffers_name buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"
        && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT"} {
          lappend sinks {*}[gate_sinks [$out getNet] buffers]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_arrival {iterm clock} {
  return [pin_latency [get_pins [$iterm getName]] $clock]
}

# Pick the latest tap within reach that lies between the earliest time and
# the aim and has room, else the least loaded such tap within reach. A
# farther tap only serves where none is within reach, because its wire
# makes the registers late. A tap ahead of the earliest time, such as a
# net near the root, needs more delay buffers than the rounds add, so the
# earliest time leaves two rounds for the load that each buffer adds.
proc pick_tap {taps taken x y reach room aim earliest} {
  for {set within $reach} {$within <= 1000} {set within [expr {$within + $reach}]} {
    set best ""
    set best_arrival -1e9
    set full {}
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      if {abs($tap_x - $x) + abs($tap_y - $y) > $within || $arrival > $aim || $arrival < $earliest} {
        continue
      }
      set load [expr {[dict exists $taken $net] ? [dict get $taken $net] : 0}]
      if {$load >= $room} {
        lappend full [list $net $load $arrival]
      } elseif {$arrival > $best_arrival} {
        set best $net
        set best_arrival $arrival
      }
    }
    if {$best ne ""} {
      return $best
    }
    if {[llength $full]} {
      return [lindex [lsort -integer -index 1 [lsort -real -decreasing -index 2 $full]] 0 0]
    }
  }
  return ""
}

# Remove tree buffers that drive nothing any more, up the tree
proc remove_idle_buffers {clock} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf_*_$clock [$inst getName]]} {
        continue
      }
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load getIoType] eq "INPUT"} {
              incr loads
            }
          }
        }
      }
      if {$loads == 0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          $iterm disconnect
          if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc gates_to_leaves {pattern clock lead reach room master buffer step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_rounds 6

  # Aim the registers at the mean clock arrival less the lead of port
  # registers, since they take their data from the pins
  set target [expr {[mean [lmap pin [register_clock_pins $clock] {pin_latency $pin $clock}]] - $lead}]

  # Take the trees below the gates out
  set matching {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend matching $inst
    }
  }
  set gates {}
  set removed 0
  foreach inst $matching {
    set gated [[$inst findITerm GCLK] getNet]
    set buffers {}
    set sinks [gate_sinks $gated buffers]
    foreach below $buffers {
      foreach iterm [$below getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && $net ne $gated && [llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $below
      incr removed
    }
    foreach iterm $sinks {
      if {[$iterm getNet] ne $gated} {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend gates $inst
  }
  if {![llength $gates]} {
    error "no clock gate matches $pattern"
  }
  estimate_parasitics -placement

  # List the outputs of the ungated tree's buffers with place and arrival
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_*_$clock [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set arrival [iterm_arrival $iterm $clock]
        if {$arrival ne ""} {
          lassign [$iterm getAvgXY] ok x y
          lappend taps [list [$iterm getNet] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $arrival]
        }
      }
    }
  }

  # Hang each gate on the latest nearby tap that is not too late for its
  # registers. Each tap takes up to a given number of gates, so that the
  # registers that it drives keep their slew.
  set moved 0
  set sinks {}
  set taken [dict create]
  foreach inst $gates {
    set clock_pin [$inst findITerm CLK]
    set gated [[$inst findITerm GCLK] getNet]
    set sink ""
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set sink $iterm
        break
      }
    }
    lappend sinks $sink
    set own [expr {[iterm_arrival $sink $clock] - [iterm_arrival $clock_pin $clock]}]
    set aim [expr {$target - $own}]
    lassign [$clock_pin getAvgXY] ok x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set best [pick_tap $taps $taken $x $y $reach $room [expr {$aim + $step / 4}] \
                [expr {$aim - ($delay_rounds - 2) * $step}]]
    if {$best eq ""} {
      error "no tree net is early enough for [$inst getName]"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr taken $best
    incr moved
  }
  set idle [remove_idle_buffers $clock]
  detailed_placement
  estimate_parasitics -placement

  # Make up the rest with delay buffers in front of each gate, in rounds,
  # since each buffer loads the tap that the others share
  set delays 0
  for {set round 0} {$round < $delay_rounds} {incr round} {
    set added 0
    foreach inst $gates sink $sinks {
      if {$target - [iterm_arrival $sink $clock] > $step / 2} {
        lassign [[$inst findITerm CLK] getAvgXY] ok x y
        insert_buffer -load_pins [list [get_pins [[$inst findITerm CLK] getName]]] -buffer_cell $buffer \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name gate_clock_delay -net_name gate_clock_delay
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    incr delays $added
    detailed_placement
    estimate_parasitics -placement
  }

  # Keep the gates, their delay buffers and their registers' wiring as
  # built, so that repair leaves them
  set errors {}
  foreach inst $gates sink $sinks {
    set_dont_touch [get_cells [$inst getName]]
    lappend errors [expr {[iterm_arrival $sink $clock] - $target}]
  }
  set_dont_touch [get_cells -quiet gate_clock_delay*]
  estimate_parasitics -placement
  puts [format "Clock gates: %d gates matching %s hung on the leaves for registers at %.1f ps, %d buffers below them removed, %d tree buffers left idle removed, %d delay buffers added, up to %d gates a tap, registers %.1f to %.1f ps from the aim" $moved $pattern $target $removed $idle $delays [tcl::mathfunc::max {*}[dict values $taken]] [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}
