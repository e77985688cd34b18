# Constraint coverage check

source $::env(FLOW_DIR)/setup.tcl
load_step $::env(CHECK_ODB)
set report $::env(CHECK_REPORT)

# List the gaps that the timer sees
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
  -loops -generated_clocks > $report
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle

# Allow only what the constraints leave untimed on purpose. The reset pins
# carry a bounded delay rather than an input delay, and the first scan flop
# of each chain is reached from a scan_in port, which the functional mode
# leaves false.
set scan_sinks {}
foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -levels 8] {
  lappend scan_sinks [get_full_name $pin]
}

set misses 0
set section ""
foreach line $lines {
  if {[regexp {^Warning: (.*)} $line -> section]} {
    puts "read: $section"
    if {![regexp {input ports missing set_input_delay|unconstrained endpoints} $section]} {
      puts "FAIL unexpected gap: $section"
      incr misses
    }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*input ports missing*" $section]} {
    if {$name ni {core_rst_n axi_rst_n}} {
      puts "FAIL input without delay: $name"
      incr misses
    }
  } elseif {[string match "*unconstrained endpoints*" $section]} {
    set allowed [expr {[lsearch -exact $scan_sinks $name] >= 0}]
    if {[string match "*sync_stage1_q*/D" $name]} {
      set allowed 1
    }
    if {!$allowed} {
      puts "FAIL unconstrained endpoint: $name"
      incr misses
    }
  } else {
    puts "FAIL unparsed line: $name"
    incr misses
  }
}

if {$misses > 0} {
  puts "CONSTRAINT CHECK FAILED: $misses misses"
  exit 1
}
puts "CONSTRAINT CHECK PASSED"
