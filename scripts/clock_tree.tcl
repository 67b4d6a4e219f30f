# Clock insertion delay and skew at the registers and macros of one corner
source [file dirname [info script]]/clock_session.tcl

# Latencies are the tree's own, without the SDC's derates
unset_timing_derate
set skew_limit $::env(CLOCK_SKEW_PS)
set insertion_limit $::env(CLOCK_INSERTION_PS)
set failures 0
set report [open [file join $::env(WORK_DIR) clock_tree_$corner.rpt] w]

dict for {clock pins} $sinks {
  if {![llength $pins]} {
    puts "clock_tree: FAIL $corner $clock: no register or macro clock pin"
    incr failures
    continue
  }
  set latencies {}
  set macro_pins 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock_tree: FAIL $corner $clock: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend latencies [list $arrival [get_full_name $pin]]
    if {[get_property [$pin instance] ref_name] in [list $::env(BANK_MASTER) $::env(SHADOW_MASTER)]} {
      incr macro_pins
    }
  }
  set latencies [lsort -real -index 0 $latencies]
  foreach entry $latencies {
    puts $report [format "%s %.1f %s" $clock {*}$entry]
  }
  lassign [lindex $latencies 0] shortest shortest_pin
  lassign [lindex $latencies end] longest longest_pin
  set skew [expr {$longest - $shortest}]
  set passed [expr {$skew <= $skew_limit && $longest <= $insertion_limit}]
  if {!$passed} {
    incr failures
  }
  puts [format "clock_tree: %s %s %s: %d sinks (%d macro pins), insertion %.1f to %.1f ps, skew %.1f ps (limits %s and %s ps)" \
    [expr {$passed ? "PASS" : "FAIL"}] $corner $clock [llength $latencies] $macro_pins $shortest $longest $skew \
    $insertion_limit $skew_limit]
  puts "clock_tree:   shortest $shortest_pin"
  puts "clock_tree:   longest  $longest_pin"
}

close $report
puts "clock_tree: $corner: $failures failed"
exit [expr {$failures > 0}]
