# Global placement

source $::env(FLOW_DIR)/setup.tcl
load_step $results/2_floorplan.odb

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/3_1_global.odb
stage_done global_place
