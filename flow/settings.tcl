# Flow settings

# Views
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_master fakeram_256x128
set macro_lef $platform/lef/$macro_master.lef

# Floorplan targets
set target_utilization 0.54
set channel_width 18.0
set row_halo 2.0
set core_margin 2.16
set west_share [expr {50.0 / 90.0}]
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macro names give slice, bank and column inside the slice
set macro_pattern {slice[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+).*col[^0-9]*([0-9]+)}

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set west_east_pin_layers {M4 M6}
set south_pin_layers {M5 M7}

# Scan
set scan_chains_core 31
set scan_chains_axi 1
set scan_chain_limit 500
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_skip_pattern *sync_stage*

# Placement and repair
set place_density 0.60
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* DHL* DLL*}
