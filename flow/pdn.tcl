# Power grid and bumps

source $::env(FLOW_DIR)/setup.tcl
load_step $results/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails, the cell straps and the upper mesh
set mesh_pitch 10.8
set top_pitch 8.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$top_pitch / 2 - 2.0}] -pitch $top_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the macros on M5 only, so that M6 and M7 stay free for the buses over
# them. Small via stacks keep most M6 tracks under the M8 straps open.
define_pdn_grid -name macro -macro -cells $macro_master -halo [list $row_halo $row_halo $row_halo $row_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Check the grid and the macros against the router's rules
drt::check_drc -output_file $reports/pdn_drc.rpt
set markers [regexp -all {violation type} [read [set drc [open $reports/pdn_drc.rpt]]]]
close $drc
if {$markers > 0} {
  error "the grid has $markers rule violations, listed in $reports/pdn_drc.rpt"
}

# Place bumps at 40 um for each rail in a checkerboard, each modelled as the
# M9 straps of its net under a 12 um pad
set bump_pitch 40.0
set pad_size 12.0
set point_step 2.0
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc m9_boxes {net_name} {
  set boxes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc bump_points {net_name first_x first_y} {
  global bump_pitch pad_size point_step die_width die_height dbu
  set points {}
  set boxes [m9_boxes $net_name]
  for {set bump_y $first_y} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
    for {set bump_x $first_x} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
      foreach box $boxes {
        lassign [lmap value $box {expr {double($value) / $dbu}}] left low right high
        if {$right < $bump_x - $pad_size / 2 || $left > $bump_x + $pad_size / 2} {
          continue
        }
        set x [expr {($left + $right) / 2}]
        set from [expr {max($low + 1.0, $bump_y - $pad_size / 2 + $point_step / 2)}]
        set to [expr {min($high - 1.0, $bump_y + $pad_size / 2)}]
        for {set y $from} {$y <= $to} {set y [expr {$y + $point_step}]} {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}

# Centre each rail's bump on one of its M9 straps
proc first_strap_x {net_name} {
  set first {}
  foreach box [m9_boxes $net_name] {
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 / $::dbu}]
    if {$first eq "" || $x < $first} {
      set first $x
    }
  }
  return $first
}

proc first_bump {position} {
  global bump_pitch pad_size
  while {$position - $bump_pitch >= $pad_size / 2} {
    set position [expr {$position - $bump_pitch}]
  }
  return $position
}

set vdd_x [first_bump [first_strap_x VDD]]
set vdd_y [first_bump [expr {$die_height / 2}]]
set sources(VDD) [bump_points VDD $vdd_x $vdd_y]
set sources(VSS) [bump_points VSS [first_bump [expr {$vdd_x + $bump_pitch / 2}]] [first_bump [expr {$vdd_y + $bump_pitch / 2}]]]

set toml [open $reports/bumps.toml w]
puts $toml "# Supply bumps: $bump_pitch um pitch for each rail, ${pad_size} um pads on the M9 straps"
puts $toml "\[power.sources\]"
foreach net {VDD VSS} {
  puts $toml "$net = \["
  foreach point $sources($net) {
    puts $toml [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
  }
  puts $toml "\]"
}
close $toml

# Write the same points as voltage sources for the flow's own drop estimate
foreach net {VDD VSS} volts {0.63 0.0} {
  set vsrc [open $results/bumps_$net.vsrc w]
  foreach point $sources($net) {
    puts $vsrc [format "%.3f, %.3f, 2.0, %.2f" {*}$point $volts]
  }
  close $vsrc
  puts "$net: [llength $sources($net)] source points"
}

write_db $results/2_2_pdn.odb
stage_done pdn
