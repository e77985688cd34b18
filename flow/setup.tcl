# Layout setup

source $::env(FLOW_DIR)/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

set_thread_count 4

# Read the slow corner
foreach vt {RVT LVT SLVT} {
  foreach part {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $part]
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib
set_dont_use $repair_dont_use

# Read a saved step with its constraints and wire values
proc load_step {odb} {
  global platform
  read_db $odb
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc stage_done {name} {
  puts "STAGE $name done in [expr {[clock milliseconds] / 1000 - $::stage_start}] s"
}
set stage_start [expr {[clock milliseconds] / 1000}]
