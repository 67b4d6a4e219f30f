# Timing and area report of a stage's database at SS
set flow_dir [file dirname [info script]]

# With SCAN_HELD the functional constraints hold scan_en at 0, as sign-off does
if {[info exists ::env(SCAN_HELD)] && $::env(SCAN_HELD)} {
  set ::check_mode func
}
source $flow_dir/setup.tcl
set block [ord::get_db_block]
# A database with a clock tree (REPORT_PROPAGATED) is timed as the tree stage times it: the constraints
# read again with the port budgets from the built tree, and the clocks propagated
if {[info exists ::env(REPORT_PROPAGATED)] && $::env(REPORT_PROPAGATED)} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min

# Worst endpoints with their start point and the number of cells on the path, clock tree included
puts "worst paths: slack (ps), cells, start, end"
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack] {
  set cells 0
  set pins [[$path_end path] pins]
  foreach pin $pins {
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      incr cells
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  puts [format "  %8.1f %3d %s -> %s" [sta::time_sta_ui [$path_end slack]] [expr {$cells - 1}] $start [get_full_name [$path_end pin]]]
}

# Failing endpoints grouped by start and end register, bit indices folded
set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  regsub -all {\[[0-9]+\]} [get_full_name [$path_end pin]] {[*]} end_group
  regsub -all {\[[0-9]+\]} [get_full_name [get_property $path_end startpoint]] {[*]} start_group
  set slack [sta::time_sta_ui [$path_end slack]]
  set key "$start_group -> $end_group"
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] worst count
    dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
  } else {
    dict set groups $key [list $slack 1]
  }
}
puts "failing groups: worst slack (ps), endpoints, start -> end"
foreach entry [lsort -real -index 0 [lmap {key value} $groups {list {*}$value $key}]] {
  puts [format "  %8.1f %5d %s" {*}$entry]
}

# Area, utilization over the L core, Vt share
report_design_area
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  incr slvt [string match *_SL [$master getName]]
}
puts [format "cells: %d standard cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
