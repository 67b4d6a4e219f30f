# Detailed route continued on a routed database that still has violations (a router snapshot, or the
# database that an earlier resumed route wrote), by the stepped router of flow/drt_steps.tcl: one incremental
# pass, then repair passes only. It stops at a pass boundary on no violation, DRT_END_ITERATION, the file
# ROUTE_STOP_FILE, or ROUTE_DEADLINE (seconds from the stage's start), and then writes the database without
# fill (ROUTE_OUTPUT_unfilled.odb, to resume from again), places fill and writes ROUTE_OUTPUT.odb (5_route by
# default, 6_eco for the ECO round's route) as the routing stage does.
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
set output [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "5_route"}]

stepped_route route $::env(RESULTS_DIR)/${output}_drc.rpt $stop_file $deadline $stage_start
write_db $::env(RESULTS_DIR)/${output}_unfilled.odb

# Fill and decap after detailed routing, as in the routing stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$output.odb
puts "route: $output.odb written, routing stage done after [expr {[clock seconds] - $stage_start}] s"
