# Detailed route continued on a routed database that still has violations (a router snapshot, or the
# database that an earlier resumed route wrote), by the stepped router of flow/drt_steps.tcl: one incremental
# pass, then repair passes only. It stops at a pass boundary on no violation, DRT_END_ITERATION, the file
# ROUTE_STOP_FILE, or ROUTE_DEADLINE (seconds from the stage's start), and then writes the database without
# fill (drt_snapshots/drt_resume_end.odb, to resume from again), places fill and writes 5_route.odb as the
# routing stage does.
set ::clock_tree_built 1
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
source $flow_dir/drt_steps.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
set stage_start [clock seconds]

set stop_file [expr {[info exists ::env(ROUTE_STOP_FILE)] ? $::env(ROUTE_STOP_FILE) : "$::env(RESULTS_DIR)/route_stop"}]
set deadline [expr {[info exists ::env(ROUTE_DEADLINE)] ? $::env(ROUTE_DEADLINE) : 0}]
file delete -force $stop_file
set snapshot_dir $::env(RESULTS_DIR)/drt_snapshots
file mkdir $snapshot_dir

stepped_route route $::env(RESULTS_DIR)/route_drc.rpt $stop_file $deadline $stage_start
write_db $snapshot_dir/drt_resume_end.odb

# Fill and decap after detailed routing, as in the routing stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
puts "route: routing stage done after [expr {[clock seconds] - $stage_start}] s"
