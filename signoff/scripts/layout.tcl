# Layout script helpers

source $::env(FLOW_DIR)/settings.tcl

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc say {text} {
  puts "$::check: $text"
}

# Write the figures, print the summary line and leave with the verdict
proc finish {passed figure reason lines} {
  set out [open $::env(OUT) w]
  foreach line $lines {
    puts $out $line
  }
  puts $out "verdict [expr {$passed ? "PASS $figure" : "FAIL $figure $reason"}]"
  close $out
  if {$passed} {
    puts "$::check: PASS $figure"
  } else {
    puts "$::check: FAIL $figure $reason"
  }
  exit [expr {$passed ? 0 : 1}]
}

proc cannot_run {reason} {
  finish 0 - "cannot run: $reason" {}
}

# Read the views and one layout
proc read_layout {def} {
  global tech_lef cell_lefs macro_lef
  foreach path [list $tech_lef {*}$cell_lefs $macro_lef $def] {
    if {![file readable $path]} {
      cannot_run "there is no $path"
    }
  }
  say "reading $def"
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $def
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}
