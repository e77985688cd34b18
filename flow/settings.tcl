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
# The channel between the macro rows carries the buses along the block,
# and its rows run the full width, so the tap step taps them at any height.
# At 12 um the core is 180 um high, which with the width of 54% utilization
# gives the outline of about 1.6 to 1.
set middle_channel 12.0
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
# A target of 0.45 spreads the hold queue and slice logic out of the middle
# channel, whose horizontal tracks overflowed at 0.60.
set place_density 0.45
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* DHL* DLL*}

# Spare cells
set spare_share 0.03
set spare_reach 40.0
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_R
  nand2_2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  mux_ao22 AO22x1_ASAP7_75t_R
  mux_inv INVx1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L
  flop_2 SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_R
# Extra clusters around the blocks that the B0 changes touch
set spare_extra {u_scheduler 6 u_csr 3}

# Clock tree
# Clock wires are estimated as M5, where the tree is routed, in place of the
# platform's average of all layers.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# The tree is built at the slow corner, where a slew of 70 ps at the
# register pins reads under 50 ps at the typical corner that holds the 60 ps
# limit.
set clock_max_slew 70
set clock_max_skew 30
set clock_cluster_size 32
set clock_cluster_diameter 40
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 24
set hold_margin 4
set eco_hold_margin 8
# The kit's hold cells give two to three times the delay of a BUFx2 for
# little more area. The repair's cell list bars them with the other weak
# cells, so they are freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Gates at the leaves
# The gates named here are split by location into copies that each drive a
# small cluster of their registers, and each copy is hung on a leaf net of
# the tree with no tree of its own below it, so that it is clocked just
# ahead of its registers. A0 and C0 name none.
set leaf_gates {}
set leaf_gate_registers 8
set leaf_gate_span 12.0
set leaf_gate_cell ICGx4_ASAP7_75t_R
set leaf_gate_reach 30.0
set leaf_gate_tap_gates 3
set leaf_gate_lead 12

# Strong input buffers
# The ports named here get the given buffer, which repair keeps. A0 and C0
# name none.
set strong_input_ports {}
set strong_input_buffer BUFx6f_ASAP7_75t_SL
# Lead of the registers behind the ARB/MUX and PHY inputs over the mean
# clock arrival. At 20 ps the routed port registers came within 5 ps of the
# port skew limit of 47 ps, and 12 ps took about as many hold cells.
set input_register_lead 12
# Delay buffers in front of the slice parity-error registers, which end
# the longest paths
set late_registers {u_slice*.parity_error_q*}
set late_register_buffers 2

# Routing
# Keep a quarter of the lower layers for pin access. M6 and M7 reach no cell
# pin and the grid's vias are blockages of their own, so less is held back
# on the only horizontal layer over the macros.
set route_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.10}
set route_threads 8
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Routed timing
# The router's own extraction reads hold at the fast corner about 5 ps and
# setup at the slow corner about 4 ps better than an OpenROAD extraction
# with the platform's rules and via resistance, on the same routes. With
# openroad, each routed DEF is extracted that way and its SPEF serves every
# corner, and the ECO also times its result in one session a corner.
set routed_parasitics router

# ECO
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_setup_margin 0

# Stepping settings
# A later stepping gives a file of its own, which is read after these and
# may set any value above again. A0 reads none.
if {[info exists ::env(FLOW_STEPPING_SETTINGS)] && $::env(FLOW_STEPPING_SETTINGS) ne ""} {
  source $::env(FLOW_STEPPING_SETTINGS)
}
