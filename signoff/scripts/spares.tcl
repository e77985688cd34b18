# Spare cell share, clusters and reach

set check spares
source [file join [file dirname [info script]] layout.tcl]
set def $::env(LAYOUT_DEF)
set pattern $::env(SPARE_PATTERN)
set min_pct $::env(SPARE_MIN_PCT)
set reach_um $::env(SPARE_REACH_UM)
read_layout $def
say "spare cells are named by /$pattern/"

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_of $inst]]
}

# Follow a pin's net back through any driving cells to the port behind it
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return "an undriven net"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return "cell [$driver getName]"
    }
    set net [$input getNet]
  }
  return "a path of over 64 cells"
}

# Find the scan inputs and scan_out pins that a net reaches through repeaters
proc scan_stops {net} {
  set stops {}
  set nets [list [list $net 0]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend stops [list port $bterm $inversions]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set pin_name [[$pin getMTerm] getName]
      if {$pin_name eq "SI"} {
        lappend stops [list flop $inst $inversions]
      } elseif {[is_repeater $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
  }
  return $stops
}

# Trace every chain from its scan_in to its scan_out
set chained [dict create]
set chain_misses {}
set chain_count 0
for {set index 0} {[set start [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set net [$start getNet]
  set length 0
  while {1} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      lappend chain_misses "chain $index splits or stops after $length flops ([llength $stops] next stops)"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        lappend chain_misses "chain $index ends on [$object getName]"
      }
      break
    }
    if {[dict exists $chained [$object getName]]} {
      lappend chain_misses "chain $index meets [$object getName] twice"
      break
    }
    dict set chained [$object getName] $index
    incr length
    set output [$object findITerm QN]
    if {$output eq "NULL"} {
      set output [$object findITerm Q]
    }
    set net [$output getNet]
  }
  incr chain_count
}
say "traced $chain_count scan chains through [dict size $chained] flops"
if {$chain_count == 0} {
  lappend chain_misses "the layout has no scan_in port"
}

# Gather the spare cells by cluster and every other flop
set clusters [dict create]
set spare_cells 0
set ties 0
set counted 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr counted
  set name [$inst getName]
  if {[regexp -- $pattern $name -> cluster]} {
    if {[string match {TIE*} [$master getName]]} {
      incr ties
      continue
    }
    dict lappend clusters $cluster $inst
    incr spare_cells
  } elseif {[is_flop $inst]} {
    set box [$inst getBBox]
    lappend flops [list [$box xCenter] [$box yCenter] $name]
  }
}
set share [expr {$counted ? 100.0 * $spare_cells / $counted : 0.0}]
say [format "%d spare cells in %d clusters (and %d ties), %.2f %% of %d instances without fill and decap" \
  $spare_cells [dict size $clusters] $ties $share $counted]

# Check what every cluster holds, and its flops
set required {NAND {^NAND} 1 NOR {^NOR} 1 XOR {^XOR} 1 AOI {^AOI} 1 AO22 {^AO22} 1 INV {^INV} 2 SDFH {^SDFH} 2}
set cluster_misses {}
set centers {}
dict for {cluster members} $clusters {
  set found [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    foreach {kind expression count} $required {
      if {[regexp $expression [master_of $inst]]} {
        dict incr found $kind
      }
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    if {![$inst isPlaced]} {
      lappend cluster_misses "cluster $cluster: [$inst getName] is not placed"
    }
    if {[string match {SDFH*} [master_of $inst]]} {
      set clock [source_port [$inst findITerm CLK]]
      if {$clock ni {core_clk axi_clk}} {
        lappend cluster_misses "cluster $cluster: [$inst getName] is clocked from $clock"
      }
      if {![dict exists $chained [$inst getName]]} {
        lappend cluster_misses "cluster $cluster: [$inst getName] is in no scan chain"
      }
      set enable [source_port [$inst findITerm SE]]
      if {$enable ne "scan_en"} {
        lappend cluster_misses "cluster $cluster: the SE pin of [$inst getName] comes from $enable"
      }
    }
  }
  foreach {kind expression count} $required {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have < $count} {
      lappend cluster_misses "cluster $cluster has $have $kind, needs $count"
    }
  }
  lappend centers [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $cluster]
}

# Measure each flop's distance to the nearest cluster, along the axes
set farthest 0.0
set farthest_flop ""
set out_of_reach 0
foreach flop $flops {
  lassign $flop x y name
  set nearest ""
  foreach center $centers {
    set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    set nearest inf
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_flop $name
  }
  if {$nearest > $reach_um * $dbu} {
    incr out_of_reach
  }
}
set farthest_um [expr {$farthest eq "inf" ? "inf" : [format "%.1f" [um $farthest]]}]
say "[llength $flops] flops, the farthest ($farthest_flop) $farthest_um um from a cluster"

# Judge the share, the clusters and the reach together
set misses [concat $chain_misses $cluster_misses]
foreach miss [lrange $misses 0 9] {
  say "miss: $miss"
}
set reasons {}
if {$share < $min_pct} {
  lappend reasons [format "share under %g %%" $min_pct]
}
if {[llength $cluster_misses] > 0} {
  lappend reasons "[llength $cluster_misses] cluster faults"
}
if {[llength $chain_misses] > 0} {
  lappend reasons "[llength $chain_misses] chain faults"
}
if {$out_of_reach > 0} {
  lappend reasons "$out_of_reach flops beyond $reach_um um"
}
set figure [format "%.2f %% spares in %d clusters, farthest flop %s um, on %s" $share [dict size $clusters] $farthest_um $def]
finish [expr {[llength $reasons] == 0}] $figure [join $reasons ", "] [list \
  "def $def" \
  "pattern $pattern" \
  "instances $counted" \
  "spare_cells $spare_cells" \
  "spare_ties $ties" \
  "clusters [dict size $clusters]" \
  [format "spare_pct %.3f" $share] \
  "min_pct $min_pct" \
  "scan_chains $chain_count" \
  "chained_flops [dict size $chained]" \
  "flops [llength $flops]" \
  "farthest_um $farthest_um" \
  "farthest_flop $farthest_flop" \
  "reach_um $reach_um" \
  "out_of_reach $out_of_reach" \
  {*}[lmap miss $misses {string cat "miss " $miss}]]
