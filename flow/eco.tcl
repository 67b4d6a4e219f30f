# ECO round on the routed layout: repair from the extracted parasitics with unchanged cells held, then
# incremental global and detailed route. It writes 6_eco.odb only when the repair changed the netlist.
set ::clock_tree_built 1
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
source $flow_dir/drt_steps.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage_start [clock seconds]

# Parasitics of the routed layout
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF_DIR)/$::env(DESIGN_NAME).spef
}
report_stage_timing "eco: before"

# Cells as they stand, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
repair_design
repair_setup -setup_margin 0 -repair_tns $::env(GRT_REPAIR_TNS_PERCENT) -max_passes $::env(GRT_SETUP_PASSES) -skip_last_gasp
repair_hold

set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex [dict get $before $name] 0]] && \
      ![string match DECAP* [lindex [dict get $before $name] 0]]} {
    incr removed
  }
}
puts "eco: [llength $changed] cells new or resized, $removed removed"
if {![llength $changed] && !$removed} {
  puts "eco: nothing to repair, no new database"
  exit
}

# Legal placement that moves only new and resized cells
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are drawn again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_eco.rpt

# Detailed route by the stepped router (flow/drt_steps.tcl): its incremental pass routes the nets whose
# wires were removed, and repair passes follow where violations are. Touch $RESULTS_DIR/eco_stop, or set
# ECO_DEADLINE (seconds from the stage's start), to stop it at the end of a pass. Then fill and supplies
# (fill after routing, as in the routing stage).
global_connect
set stop_file $::env(RESULTS_DIR)/eco_stop
file delete -force $stop_file
stepped_route eco $::env(RESULTS_DIR)/eco_drc.rpt $stop_file \
  [expr {[info exists ::env(ECO_DEADLINE)] ? $::env(ECO_DEADLINE) : 0}] $stage_start
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_eco.odb
puts "eco: 6_eco.odb written after [expr {[clock seconds] - $stage_start}] s"
