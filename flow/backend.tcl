# Reports and steps shared by the stages from the clock tree on

# Hold repair within the buffer budget. Reaching the budget (RSZ-0060) ends the repair, not the stage.
# With allow_setup 0 no buffer goes where it would cost setup. After the tree that keeps the scan and
# SRAM hold buffers off the nets that the long paths share: with setup misses allowed, four of them sat on
# the net of one beat register ahead of the syndrome (-99.1 ps after the tree, against -86.0 ps without,
# on the same placement; compares-ahead record).
proc repair_hold {{allow_setup 1}} {
  set options [list -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
  if {$allow_setup} {
    lappend options -allow_setup_violations
  }
  if {[catch {repair_timing {*}$options} message]} {
    puts "repair_hold: $message"
  }
}

# Detailed placement, with a wider search when the default one leaves cells unplaced (DPL-0036 after
# thousands of hold buffers near the banks)
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "legalize: $message, again with a wider search"
    detailed_placement -max_displacement {2000 400}
  }
}

# Rising-edge arrival (ps) of clk at a pin, midway between early and late, one value a corner. This is the
# measure of the SDC's port budgets (sourced from the sign-off SDC helper), so both read the same latency.
proc clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $times clk] {sta::time_sta_ui $seconds}]
}

# Mean, least and most of a list
proc spread {values} {
  if {![llength $values]} {
    return "none"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "mean %6.1f  min %6.1f  max %6.1f  (%d pins)" $mean [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Skew and insertion: macro clock pins against the flops of the read crossbar and all flops of clk
proc report_tree {label} {
  puts "tree $label"
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
  set groups {macros {} read_xbar {} flops {}}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![string match SDFH* [get_property [get_lib_cells -of_objects [get_cells $cell]] name]]} {
      continue
    }
    dict lappend groups flops $pin
    if {[string match u_read_xbar.* $cell]} {
      dict lappend groups read_xbar $pin
    }
  }
  dict set groups macros [get_pins -quiet {*/clk */rclk */wclk}]
  set arrivals {}
  foreach {group pins} $groups {
    foreach pin $pins {
      dict for {corner time} [clock_arrival $pin] {
        dict lappend arrivals "$corner $group" $time
      }
    }
  }
  dict for {key times} $arrivals {
    puts [format "latency clk %-12s %s" $key [spread $times]]
  }
}

# Slack summary of a stage: setup at SS, hold at FF, design rules, area
proc setup_slack {} {
  return "WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
}

proc report_stage_timing {stage} {
  puts "$stage: setup [setup_slack]"
  if {[info exists ::flow_scan_free]} {
    puts "$stage: setup with scan_en held [with_scan_held setup_slack]"
  }
  puts "$stage: hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
  # The fanout count crashed OpenSTA (signal 11 in CheckFanouts) on global-route parasitics, so it is left out.
  puts "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_design_area
}
