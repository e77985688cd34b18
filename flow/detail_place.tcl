# Repair and detailed placement

source $::env(FLOW_DIR)/setup.tcl
load_step $results/3_3_scan.odb

# Lift the case analysis from scan_en, so that repair builds its buffer tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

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
