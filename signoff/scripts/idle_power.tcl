# Power of one testbench run

set check idle_power
source [file join [file dirname [info script]] layout.tcl]
set def $::env(POWER_DEF)
set spef $::env(POWER_SPEF)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
foreach path [concat $vcd $spef] {
  if {![file readable $path]} {
    cannot_run "there is no $path"
  }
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
if {$spef ne ""} {
  set clock_tree_built 1
}
foreach sdc $::env(POWER_SDC) {
  say "reading $sdc"
  read_sdc $sdc
}

# Read the wires
if {$spef ne ""} {
  read_spef $spef
  say "parasitics from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  say "parasitics estimated from placement, so the figures are estimates"
}

# Collect the tree and the clock gates from each clock port
proc clock_network {} {
  set cells {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [get_nets -of_objects $source]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_property $pin instance]
      set name [get_full_name $inst]
      if {[info exists seen($name)] || [get_property $inst liberty_cell] eq "NULL"} {
        continue
      }
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter] || [get_property $inst is_clock_gate]} {
        set seen($name) 1
        lappend cells $inst
        foreach out [get_pins -of_objects $inst -filter "direction==output"] {
          lappend nets [get_property $out net]
        }
      }
    }
  }
  return $cells
}
set tree [clock_network]

# Take the clocks out once a tree is built, so that the trace gives every clock pin its activity
# With a clock in the session the ungated network takes twice the SDC frequency and ignores the
# trace, whose clock the simulator's 1 ps step stretches (0.944 ns for 0.943 ns). Before the tree
# the clocks stay ideal.
set tree_buffers 0
foreach inst $tree {
  if {![get_property $inst is_clock_gate]} {
    incr tree_buffers
  }
}
if {$tree_buffers} {
  delete_clock -all
  say "clock tree of $tree_buffers buffers and inverters, clocks taken out of the session"
} else {
  say "no clock tree: the clocks stay ideal, and the tree's power is missing from the figures"
}

# Annotate the activity of the run
say "reading $vcd"
read_vcd -scope $scope $vcd
report_activity_annotation

# Report the groups, and give the total, macro and clock tree figures
report_power
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  cannot_run "the power report has [llength $groups] figures, not 24"
}
set clock_total 0.0
foreach inst $tree {
  set clock_total [expr {$clock_total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
puts [format "POWER total_w %.6e macro_w %.6e pad_w %.6e clock_w %.6e" \
  [lindex $groups 3] [lindex $groups 19] [lindex $groups 23] $clock_total]
puts "TREE buffers $tree_buffers"
