# Clock tree stage (first cut, not yet run by make)
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Repair against the propagated clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
