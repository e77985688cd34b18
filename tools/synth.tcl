# llrb synthesis

# Read the words of the command line
set settings [dict create \
    top llrb \
    netlist build/llrb/1_synth.v \
    log build/llrb/1_synth.log \
    reports build/llrb/synth \
    libs build/llrb/lib \
    sdc constraints/llrb_func.sdc \
    vt {LVT RVT SLVT} \
    parameters {} \
    sources {} \
    like {}]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value] || ![dict exists $settings $key]} {
        error "synth.tcl: unknown word '$word' (known: [dict keys $settings])"
    }
    dict set settings $key $value
}
dict for {key value} $settings { set $key $value }
puts "synth: top $top, Vt $vt, parameters {$parameters}"

source tools/sources.tcl
if {$sources eq ""} { set sources [design_files] }
puts "synth: sources $sources"

# Pin the thread count
set_thread_count 4

# Read the slow corner, first Vt first, and the macro last
set tags {LVT L RVT R SLVT SL}
foreach flavour $vt {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib]
    }
}
read_liberty $libs/fakeram_256x128.lib

# Read the wires and cell shapes
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $tags $flavour]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Bar cells the layout must not get
# Every flop has to have a scan twin (DFFHQNx1 and x2 become SDFHx1 and x2 after the floorplan), and all flops
# come from the first Vt.
set first [dict get $tags [lindex $vt 0]]
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx3* DFFL* DHL* DLL*}
foreach flavour [lrange $vt 1 end] {
    lappend barred DFF*_ASAP7_75t_[dict get $tags $flavour]
}
set_dont_use $barred
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first H] -low [list TIELOx1_ASAP7_75t_$first L]

# Keep every register of the RTL as written
# The sign-off RTL check follows registers by name, so none may be merged, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep the values that the RTL gives under an unknown select
# Before the reset synchronizers settle, equal arms under an unknown select would else give x at arb_ready
# and many more outputs in a four-state simulation of the netlist.
set_design_rules -needed_arms

# Read the design
set words [list -top $top]
foreach parameter $parameters { lappend words -parameter $parameter }
read_rtl {*}$words {*}$sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Leave room for the layout
# Synthesis keeps no margin of its own, so its late derate stands 5% above the one that the layout is timed with.
set_timing_derate -late 1.10 -cell_delay -net_delay

# Keep the instantiated clock gates
# An always-enabled gate would otherwise be taken for a wire.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# Synthesize
# A respin's RTL is built like the stepping that it changes, from that run's choices, so that the
# sign-off's proof against the resynthesised RTL meets the same structure where the text is the same.
file mkdir $reports
set like_words [expr {$like eq "" ? {} : [list -like $like]}]
if {$like ne ""} { puts "synth: building like $like" }
synthesize -effort high -stages $reports/stages {*}$like_words

# Write the netlist and reports
file mkdir [file dirname $netlist]
write_netlist $netlist
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_checks -path_count 200 -format end > $reports/endpoints.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_choices > $reports/choices.txt

# Count cells by Vt
set cells 0
set flops 0
set macros 0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    if {$name eq "fakeram_256x128"} { incr macros; continue }
    incr cells
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} { incr by_vt($tag) }
}

# Write the log excerpt
set fd [open $reports/results.txt]
set results [read $fd]
close $fd
regexp {area ([0-9.]+)} $results -> area
set fd [open $reports/estimate.txt]
set estimated [regexp -all -inline {slack -?[0-9.]+} [read $fd]]
close $fd
set estimated [lmap word $estimated { lindex $word 1 }]
set fd [open $log w]
puts $fd "top $top, Vt $vt, parameters {$parameters}"
puts $fd "cells $cells, flops $flops, logic [expr {$cells - $flops}], macros $macros"
puts $fd [format "Vt share: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * $by_vt(L) / $cells}] [expr {100.0 * $by_vt(R) / $cells}] [expr {100.0 * $by_vt(SL) / $cells}]]
puts $fd "area $area um2 with macros"
puts $fd [format "worst slack %.1f ps by the layout estimate" [tcl::mathfunc::min {*}$estimated]]
puts $fd [format "worst slack %.1f ps, total negative slack %.1f ps with ideal clocks and fan-out wires" \
    [worst_slack] [total_negative_slack]]
close $fd
puts "synth: wrote $netlist"
