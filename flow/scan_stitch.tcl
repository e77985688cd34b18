# Scan stitch by location

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_util.tcl
load_step $results/3_2_spares.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock domain
set domains [dict create core_clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set port [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', not from core_clk or axi_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $inst \
    [[[$inst findITerm CLK] getNet] getName]]
}

# Order the flops along strips of 5.4 um, north in even strips and south in
# odd ones, so that neighbours in a chain sit close together
proc serpentine {flops {strip_width 5.4}} {
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {int(floor([lindex $flop 0] / $strip_width))}] $flop
  }
  set order {}
  foreach strip [lsort -integer [dict keys $strips]] {
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index 1 [dict get $strips $strip]]
  }
  return $order
}

# Keep the flops of one clock gate together in the chains, and order the
# gates by where their flops sit. Neighbours on one gate share the clock
# tree down to its leaves, so their shift paths need few hold buffers.
proc gate_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    lappend centres [list $x $y $net]
  }
  set order {}
  foreach centre [serpentine $centres 20.0] {
    lappend order {*}[serpentine [dict get $groups [lindex $centre 2]]]
  }
  return $order
}

# Split each domain into balanced chains
set chains {}
foreach {port count} [list core_clk $scan_chains_core axi_clk $scan_chains_axi] {
  set order [gate_order [dict get $domains $port]]
  set total [llength $order]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    if {$length > $scan_chain_limit} {
      error "$port has $total scan flops, so chain $chain would hold $length, over $scan_chain_limit"
    }
    lappend chains [list $port [lmap flop [lrange $order $start [expr {$start + $length - 1}]] {lindex $flop 2}]]
    incr start $length
  }
}

# Remove a cell whose output no longer drives anything, and then its drivers
proc remove_if_unread {inst} {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && $output ne ""} {
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  set output_net [expr {$output ne "NULL" && $output ne "" ? [$output getNet] : "NULL"}]
  odb::dbInst_destroy $inst
  if {$output_net ne "NULL"} {
    odb::dbNet_destroy $output_net
  }
  foreach net $inputs {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        remove_if_unread [$pin getInst]
      }
    }
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out and drive every enable from scan_en
set enable [port_net scan_en]
[$block findNet scan_tie_low] setDoNotTouch 0
set listing [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain port flops
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    foreach {pin net} [list SI $previous SE $enable] {
      set iterm [$flop findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[llength $flops]"]
      $output connect $previous
    }
  }

  # Hand scan_out from the tie that held it low to the last flop
  set out [$block findBTerm "scan_out\[$index\]"]
  set held [$out getNet]
  if {$held ne "NULL"} {
    $out disconnect
    foreach pin [$held getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        remove_if_unread $driver
      }
    }
  }
  $out connect $previous

  puts $listing "chain $index $port [llength $flops] [lmap flop $flops {$flop getName}]"
  puts [format "Scan chain %2d on %-8s %3d flops, from %s to %s" $index $port [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $listing

# Drop the tie once nothing reads it
set tie [$block findInst scan_tie_low]
if {$tie ne "NULL"} {
  set tie_net [$block findNet scan_tie_low]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] > 1} {
    error "scan_tie_low still drives [expr {[llength [$tie_net getITerms]] - 1}] pins after stitching"
  }
  remove_if_unread $tie
}

write_db $results/3_3_scan.odb
stage_done scan_stitch
