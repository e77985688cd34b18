# Repair and detailed placement

source $::env(FLOW_DIR)/setup.tcl
load_step $results/3_3_scan.odb

# Buffer every port, with strong buffers where the settings name them, then
# repair slew and load, with the scan_en tree
time_shift_paths
buffer_ports
foreach port $strong_input_ports {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"] {
    replace_cell [$pin instance] $strong_input_buffer
    set_dont_touch [$pin instance]
  }
}
estimate_parasitics -placement
repair_limits

# Legalize before the setup repair, because global placement leaves cells
# over the macros, and moving them out afterwards undid the repair.
detailed_placement
estimate_parasitics -placement
repair_timing -setup

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
stage_done detail_place
