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

# Read the functional constraints and the wires
# Behind the clock tree the constraints drop their early macro latency, and
# the clocks are propagated.
if {$spef ne ""} {
  set clock_tree_built 1
}
foreach sdc $::env(POWER_SDC) {
  say "reading $sdc"
  read_sdc $sdc
}
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
  say "parasitics from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}

# Annotate the activity of the run
say "reading $vcd"
read_vcd -scope $scope $vcd
report_activity_annotation

# Report the groups, and give the total and macro figures
report_power
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  cannot_run "the power report has [llength $groups] figures, not 24"
}
puts [format "POWER total_w %.6e macro_w %.6e pad_w %.6e clock_w %.6e" \
  [lindex $groups 3] [lindex $groups 19] [lindex $groups 23] [lindex $groups 15]]
