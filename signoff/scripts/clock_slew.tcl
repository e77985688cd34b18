# Clock-tree slew at one corner and mode

set check clock_slew
source [file join [file dirname [info script]] layout.tcl]
set corner $::env(SLEW_CORNER)
set spef $::env(SLEW_SPEF)
read_layout $::env(SLEW_DEF)

# Read the corner
foreach vt {RVT LVT SLVT} {
  foreach part [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    set path $platform/lib/NLDM/asap7sc7p5t_$part
    if {![file readable $path]} {
      cannot_run "there is no $path"
    }
    read_liberty $path
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib

# Record every slew limit that the constraints set
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  lappend ::limits $args
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set clock_tree_built 1
foreach sdc $::env(SLEW_SDC) {
  say "reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef

# Keep the clock-path limits, each with its clocks and edges
set clock_limits {}
foreach call $limits {
  set value ""
  set edges {rise fall}
  set objects {}
  set clock_path 0
  foreach word $call {
    switch -- $word {
      -clock_path { set clock_path 1 }
      -data_path { }
      -rise { set edges {rise} }
      -fall { set edges {fall} }
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          lappend objects {*}$word
        }
      }
    }
  }
  if {!$clock_path} {
    continue
  }
  set clocks {}
  foreach object $objects {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
      lappend clocks [get_property $object full_name]
    } else {
      cannot_run "a clock-path limit names '$object', which is not a clock"
    }
  }
  lappend clock_limits [list $value $edges $clocks]
  say "$corner: clock-path limit $value ps on [join $edges /] edges of [join $clocks {, }]"
}

# Measure the slew at every pin of the clock network against its tightest limit
set checks 0
set network 0
set over 0
set worst_margin ""
set worst_pin -
set worst_slew 0
set worst_limit 0
# The clock network is every pin that a clock reaches as a clock: the ports,
# the tree's buffers, gates and muxes, and the clock pins of the registers.
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
  set pin_clocks [lmap clock [get_property $pin clocks] {get_property $clock full_name}]
  if {[llength $pin_clocks] == 0} {
    continue
  }
  incr network
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew eq "" || ![string is double -strict $slew]} {
      continue
    }
    foreach limit $clock_limits {
      lassign $limit value edges clocks
      if {$edge ni $edges} {
        continue
      }
      set shared 0
      foreach clock $pin_clocks {
        if {$clock in $clocks} {
          set shared 1
        }
      }
      if {!$shared} {
        continue
      }
      incr checks
      set margin [expr {$slew - $value}]
      if {$worst_margin eq "" || $margin > $worst_margin} {
        set worst_margin $margin
        set worst_pin [get_full_name $pin]
        set worst_slew $slew
        set worst_limit $value
      }
      if {$slew > $value} {
        incr over
        if {$over <= 50} {
          puts "SLEW_OVER [get_full_name $pin]/$edge $slew $value"
        }
      }
    }
  }
}
say "$corner: $network pins in the clock network, $checks pin edges under a limit"
puts "SLEW_SUMMARY limits [llength $clock_limits] checks $checks worst_ps $worst_slew limit_ps $worst_limit pin $worst_pin over $over"
