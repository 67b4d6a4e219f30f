# ECO round on the routed layout: repair from the extracted parasitics with unchanged cells held, then
# incremental global route. It writes 6_1_eco_grt.odb, for the detailed route, only when the repair changed
# the netlist.
set ::clock_tree_built 1
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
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

# Wires of every net whose pins changed or moved are drawn again. A cell swapped to another threshold
# voltage keeps its wires: in the kit's LEFs the L, R and SL twins of each of the 212 cells differ only in
# the name of the implant layer, so they share their outline and pin shapes. In the first ECO round, on the
# router's second pass, 828 of the 911 resized cells were such swaps, and their nets were routed again with
# the rest (stepped route record). vt_twin is true for the same master too.
proc vt_twin {a b} {
  regsub {_ASAP7_75t_(L|R|SL)$} $a {} base_a
  regsub {_ASAP7_75t_(L|R|SL)$} $b {} base_b
  return [expr {$base_a eq $base_b}]
}
set nets {}
set kept_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location
    set master [[$inst getMaster] getName]
    if {$old_location eq [$inst getLocation] && [vt_twin $old_master $master]} {
      if {$old_master ne $master} {
        incr kept_swaps
      }
      continue
    }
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
puts "eco: [dict size $nets] nets to route again ($kept_swaps threshold-voltage swaps keep their wires)"
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_eco.rpt
# Timing on the routed parasitics of the nets kept and estimates (wire load) for those routed again
report_stage_timing "eco: after repair"

# Database for the detailed route, which flow/route_resume.tcl runs in a session of its own (make eco), so
# that the timing data of this session does not add to the router's memory: the removed wires are routed
# by its incremental pass from the guides that the incremental global route stored.
write_db $::env(RESULTS_DIR)/6_1_eco_grt.odb
puts "eco: 6_1_eco_grt.odb written after [expr {[clock seconds] - $stage_start}] s"
