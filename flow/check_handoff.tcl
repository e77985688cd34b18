# Hand-off view check

source $::env(FLOW_DIR)/settings.tcl
set_thread_count 2
set handoff $::env(HANDOFF)
set corners $::env(HANDOFF_CORNERS)
set failures {}
set lines {}
proc note {line} {
  lappend ::lines $line
  puts $line
}

# Check that every view is there and holds something
set views {llrb.gds llrb.v llrb.lef llrb_func.sdc llrb_func_model.sdc llrb_shift.sdc}
foreach corner $corners {
  lappend views llrb_$corner.lib llrb_$corner.spef
}
foreach view $views {
  set path $handoff/$view
  if {![file exists $path]} {
    lappend failures "$view is missing"
  } elseif {[file size $path] == 0} {
    lappend failures "$view is empty"
  } else {
    note [format "%-22s %12d bytes" $view [file size $path]]
  }
}

# Take the port names from the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
if {[catch {read_verilog $handoff/llrb.v; link_design llrb} message]} {
  lappend failures "llrb.v does not link: $message"
  set ports {}
} else {
  set ports [lsort [lmap term [[ord::get_db_block] getBTerms] { $term getName }]]
}
note [format "%-22s %12d ports" llrb.v [llength $ports]]

# Read the abstract back and compare its pins with the ports
if {[catch {read_lef $handoff/llrb.lef} message]} {
  lappend failures "llrb.lef does not read: $message"
} elseif {[set master [[ord::get_db] findMaster llrb]] eq "NULL"} {
  lappend failures "llrb.lef holds no macro llrb"
} else {
  set pins {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } else {
      lappend pins [$term getName]
    }
  }
  note [format "%-22s %12d pins, supplies %s" llrb.lef [llength $pins] [lsort $supplies]]
  if {[lsort $pins] ne $ports} {
    lappend failures "llrb.lef has [llength $pins] pins for [llength $ports] ports, or other names"
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    lappend failures "llrb.lef has the supply pins {$supplies} in place of VDD and VSS"
  }
}

# Read each timing model back and compare its pins with the ports
foreach corner $corners {
  set view llrb_$corner.lib
  if {[catch {read_liberty $handoff/$view} message]} {
    lappend failures "$view does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet llrb_$corner/llrb]
  if {$cell eq ""} {
    lappend failures "$view holds no cell llrb"
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  note [format "%-22s %12d pins" $view [llength $pins]]
  if {$pins ne $ports} {
    lappend failures "$view has [llength $pins] pins for [llength $ports] ports, or other names"
  }
}

# See that each parasitics file ends with its last net
foreach corner $corners {
  set view llrb_$corner.spef
  if {![file exists $handoff/$view]} {
    continue
  }
  set spef [open $handoff/$view]
  seek $spef [expr {max(0, [file size $handoff/$view] - 200)}]
  set tail [string trim [read $spef]]
  close $spef
  if {[lindex [split $tail \n] end] ne "*END"} {
    lappend failures "$view does not end with *END"
  }
}

# See that each constraint file is whole and creates both clocks
foreach mode {func func_model shift} {
  set view llrb_$mode.sdc
  if {![file exists $handoff/$view]} {
    continue
  }
  set sdc [open $handoff/$view]
  set text [read $sdc]
  close $sdc
  if {![info complete $text]} {
    lappend failures "$view ends inside a command"
  }
  foreach clock {core_clk axi_clk} {
    if {![regexp "\ncreate_clock -name $clock " $text]} {
      lappend failures "$view creates no $clock"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "HANDOFF CHECK FAILED: $failure"
  }
  exit 1
}
set report [open $handoff/check.txt w]
puts $report [join $lines \n]
close $report
puts "handoff: [llength $views] views checked"
