# Routed wire extraction

source $::env(FLOW_DIR)/settings.tcl

# Read the views and the routed layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(EXTRACT_DEF)

# Give the cuts the platform's via resistance. Its layer values are in the
# units of its Liberty, so one library is read first.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
