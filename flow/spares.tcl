# Spare cell clusters

source $::env(FLOW_DIR)/setup.tcl
load_step $results/3_1_global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Count the cells that a cluster adds and the clusters that the share needs
set placed [llength [$block getInsts]]
set cluster_size [expr {[llength $spare_cells] / 2}]
set needed [expr {int(ceil($spare_share * $placed / $cluster_size))}]
puts "Spares: $placed placed instances, so $needed clusters of $cluster_size cells for [expr {100 * $spare_share}] %"

# Collect the keep-outs around the macros and the flop positions
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set keep_outs {}
set flops {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs [list [expr {[um [$box xMin]] - $row_halo}] [expr {[um [$box yMin]] - $row_halo}] \
      [expr {[um [$box xMax]] + $row_halo}] [expr {[um [$box yMax]] + $row_halo}]]
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    lappend flops [list [um [$box xCenter]] [um [$box yCenter]]]
  }
}

# A cluster is laid from 3 um west of its point to about 3 um east of it, so
# a point keeps that much room from the core edge and from the keep-outs
proc blocked {x y} {
  lassign $::core_box left bottom right top
  if {$x < $left + 3 || $x > $right - 6 || $y < $bottom + 1 || $y > $top - 1} {
    return 1
  }
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 6 && $x < $x1 + 1 && $y > $y0 - 1 && $y < $y1 + 1} {
      return 1
    }
  }
  return 0
}

# Move a point that falls on a macro to the nearest free edge of its keep-out
proc free_point {x y} {
  if {![blocked $x $y]} {
    return [list $x $y]
  }
  set best {}
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 - 6 || $x > $x1 + 1 || $y < $y0 - 1 || $y > $y1 + 1} {
      continue
    }
    foreach candidate [list [list [expr {$x0 - 7}] $y] [list [expr {$x1 + 2}] $y] \
                         [list $x [expr {$y0 - 2}]] [list $x [expr {$y1 + 2}]]] {
      lassign $candidate cx cy
      if {[blocked $cx $cy]} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [lrange $best 1 2]
}

proc grid_points {pitch} {
  lassign $::core_box left bottom right top
  set points {}
  for {set y [expr {$bottom + $pitch / 2}]} {$y < $top} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$left + $pitch / 2}]} {$x < $right} {set x [expr {$x + $pitch}]} {
      set point [free_point $x $y]
      if {$point ne ""} {
        lappend points $point
      }
    }
  }
  return $points
}

# Place extra clusters around the middle of each block that the B0 changes touch
set extra_points {}
foreach {module count} $spare_extra {
  set sum_x 0.0
  set sum_y 0.0
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$module.*" [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [um [$box xCenter]]}]
      set sum_y [expr {$sum_y + [um [$box yCenter]]}]
      incr members
    }
  }
  if {$members == 0} {
    error "no cell belongs to $module, so its spare clusters have no place"
  }
  set middle_x [expr {$sum_x / $members}]
  set middle_y [expr {$sum_y / $members}]
  for {set index 0} {$index < $count} {incr index} {
    set angle [expr {2 * 3.14159265 * $index / $count}]
    set point [free_point [expr {$middle_x + 6 * cos($angle)}] [expr {$middle_y + 4 * sin($angle)}]]
    if {$point eq ""} {
      error "found no free place for spare cluster $index of $module"
    }
    lappend extra_points [list $module {*}$point]
  }
  puts [format "Spares: %d clusters around %s at (%.1f, %.1f), the middle of its %d cells" \
    $count $module $middle_x $middle_y $members]
}

# Shrink the grid pitch from the reach until the grid and the extras make the share
set pitch $spare_reach
while {1} {
  set points [grid_points $pitch]
  if {[llength $points] + [llength $extra_points] >= $needed} {
    break
  }
  set pitch [expr {$pitch - 0.5}]
}

# Check that every flop has a cluster within reach. Global placement leaves
# some flops over a macro, which legalization moves out later, so these are
# left to the check on the routed database.
set farthest 0.0
set all_points [concat $points [lmap extra $extra_points {lrange $extra 1 2}]]
foreach flop $flops {
  lassign $flop fx fy
  if {[blocked $fx $fy]} {
    continue
  }
  set nearest ""
  foreach point $all_points {
    lassign $point px py
    set distance [expr {abs($px - $fx) + abs($py - $fy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_flop $flop
  }
}
puts [format "Spares: grid pitch %.1f um, %d grid clusters and %d extra, farthest flop %.1f um from a cluster" \
  $pitch [llength $points] [llength $extra_points] $farthest]
if {$farthest > $spare_reach} {
  error [format "the flop at (%.1f, %.1f) lies %.1f um from the nearest spare cluster, over %.1f um" \
    {*}$farthest_flop $farthest $spare_reach]
}

# Build each cluster in one row from its point, inputs held low by its own
# tie. The scan stitch connects the flops' SI and SE.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set clock_net [[$block findBTerm core_clk] getNet]
set tie_master [$db findMaster $spare_tie]
set clusters {}
foreach point $points {
  lappend clusters [list grid {*}$point]
}
lappend clusters {*}$extra_points

set index 0
foreach cluster $clusters {
  lassign $cluster kind x y
  set prefix "spare_$index"
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {role master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name is not in the libraries"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    foreach pin [$inst getITerms] {
      set name [[$pin getMTerm] getName]
      if {$name eq "CLK"} {
        $pin connect $clock_net
      } elseif {[$pin isInputSignal] && $name ni {SI SE}} {
        $pin connect $tie_net
      }
    }
    if {[$inst findITerm QN] ne "NULL"} {
      [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${role}_qn]
    }
    lappend members $inst
  }
  set at [expr {$x - 3.0}]
  foreach inst $members {
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    $inst setLocation [expr {round($at * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set at [expr {$at + [um [[$inst getMaster] getWidth]]}]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}
set spare_count [expr {[llength $clusters] * $cluster_size}]
puts [format "Spares: %d clusters, %d cells and %d ties, %.2f %% of %d instances" \
  [llength $clusters] $spare_count [llength $clusters] [expr {100.0 * $spare_count / $placed}] $placed]

write_db $results/3_2_spares.odb
stage_done spares
