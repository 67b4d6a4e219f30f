# ECO round on the routed database (first cut, not yet run by make)
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Parasitics of the routed layout, one file a corner
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

# Repair with unchanged cells held in place
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin 10
detailed_placement
global_route -end_incremental
detailed_route
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R}
global_connect
write_db $::env(RESULTS_DIR)/6_eco.odb
