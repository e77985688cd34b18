# Scan flop swap

source $::env(FLOW_DIR)/setup.tcl
load_step $results/2_2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Hold every scan input low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net
[$tie findITerm VDD] connect [$block findNet VDD]
[$tie findITerm VSS] connect [$block findNet VSS]

# Swap the plain flops, keeping names, nets and the reset synchronizers
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> plain vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_skip_pattern $name]} {
    continue
  }
  if {![dict exists $scan_swap $plain]} {
    error "flop $name is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster [dict get $scan_swap $plain]_ASAP7_75t_$vt]
  set connections {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SI] connect $tie_net
  [$scan findITerm SE] connect $tie_net
  incr swapped
}
set_dont_touch [get_nets scan_tie_low]
foreach inst [$block getInsts] {
  if {[string match $scan_skip_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    incr kept
  }
}
puts "Scan swap: $swapped flops now scan flops, $kept synchronizer stages kept plain"
if {$swapped == 0} {
  error "no flop was swapped"
}

write_db $results/2_floorplan.odb
stage_done scan_swap
