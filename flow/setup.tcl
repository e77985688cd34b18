# Layout setup

source $::env(FLOW_DIR)/settings.tcl
source [file join $::env(FLOW_DIR) .. tools layout_hooks.tcl]
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

set_thread_count 4

# Read the corners
# A stage that sets flow_corners before it sources this file gets those
# corners, else the slow one alone.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
set corner_tags {slow SS fast FF typical TT}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  set tag [dict get $corner_tags $corner]
  set corner_words [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach part [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty {*}$corner_words $platform/lib/NLDM/asap7sc7p5t_$part
    }
  }
  read_liberty {*}$corner_words $platform/lib/NLDM/$macro_master.lib
}
set_dont_use $repair_dont_use

# Read a saved step with its constraints and wire values. Behind the clock
# tree the constraints are read once the wires are estimated, because the
# port budgets count from the mean clock arrival that the wires give.
proc load_step {odb} {
  global platform
  read_db $odb
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
  } else {
    read_sdc $::env(SDC)
  }
}

# Time the shift paths in the functional session as well. With scan_en free
# and the scan ports' false paths taken back, repair builds the scan_en tree
# and pads hold on the chains. The shift mode also times hold from the reset
# pins, as inputs of their clocks.
proc time_shift_paths {} {
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  foreach {port clock} {core_rst_n core_clk axi_rst_n axi_clk} {
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
  }
}

# Repair slew, load and fanout with scan_mode free. Its case analysis holds
# the net constant, so the timer gives it no slew, though sign-off holds it
# to the limits in each mode.
proc repair_limits {} {
  unset_case_analysis [get_ports scan_mode]
  repair_limits_with_case_ports
  set_case_analysis 0 [get_ports scan_mode]
}

# Pad hold with the kit's hold cells, and bar them again for other repairs
proc repair_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::hold_margin
  }
  set cells [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
  unset_dont_use $cells
  repair_missed_hold_ends -hold -hold_margin $margin
  set_dont_use $cells
}

# Read a routed step with the parasitics of its DEF. With openroad the
# constraints are read after them, so that the port budgets count from the
# clock arrival on the routed wires and not on the estimates.
proc load_routed_step {odb def} {
  global platform
  if {$::routed_parasitics eq "router"} {
    load_step $odb
    extract_for_timing -ext_model_file $platform/rcx_patterns.rules
    return
  }
  read_db $odb
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  time_routed_wires $def
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Time the routed wires of a layout whose DEF has just been written
proc time_routed_wires {def} {
  if {$::routed_parasitics eq "router"} {
    extract_for_timing -ext_model_file $::platform/rcx_patterns.rules
    return
  }
  set name [file rootname $def]
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$name.spef \
    openroad -no_splash -no_init -threads 4 -exit $::env(FLOW_DIR)/extract_spef.tcl > $name.extract.log 2>@1
  read_spef $name.spef
}

# Time a routed layout in one session a corner and return a line for each
proc corner_timing_summary {stage def} {
  set lines {}
  foreach corner {slow fast} {
    set report $::reports/${stage}_$corner
    puts "timing $stage at $corner in a session of its own"
    exec env TIMING_CORNER=$corner TIMING_DEF=$def TIMING_SPEF=[file rootname $def].spef TIMING_REPORT=$report \
      openroad -no_splash -no_init -threads 4 -exit $::env(FLOW_DIR)/corner_timing.tcl > $report.log 2>@1
    set file [open $report.txt]
    lappend lines [string trim [read $file]]
    close $file
  }
  return $lines
}

proc stage_done {name} {
  puts "STAGE $name done in [expr {[clock milliseconds] / 1000 - $::stage_start}] s"
}
set stage_start [expr {[clock milliseconds] / 1000}]
