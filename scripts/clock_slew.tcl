# Slew at every clock tree pin of one corner and mode, against the SDC's clock-path limit
source [file dirname [info script]]/clock_session.tcl

# The limits as the timer holds them, written back out by the timer
set written [file join $::env(WORK_DIR) ${corner}_${mode}.sdc]
write_sdc -no_timestamp $written
set limits {}
set file [open $written]
foreach line [split [read $file] \n] {
  if {![string match "set_max_transition -clock_path *" $line]} {
    continue
  }
  if {![regexp {^set_max_transition -clock_path (-rise |-fall )?(\S+) \[get_clocks \{(\S+)\}\]$} $line -> only value clock]} {
    puts "clock_slew: FAIL unparsed line of the written SDC: $line"
    exit 1
  }
  foreach edge [expr {$only eq "" ? {rise fall} : [string range $only 1 end-1]}] {
    dict set limits [list $clock $edge] $value
  }
}
close $file

set failures 0
set report [open [file join $::env(WORK_DIR) clock_slew_${corner}_$mode.rpt] w]
dict for {clock pins} $tree_pins {
  set slews {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} {
        puts "clock_slew: FAIL $corner $mode $clock: no slew at [get_full_name $pin]"
        incr failures
        continue
      }
      lappend slews [list $slew $edge [get_full_name $pin]]
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]

  set over {}
  set missing 0
  set limit_text {}
  foreach edge {rise fall} {
    if {![dict exists $limits [list $clock $edge]]} {
      lappend limit_text "no -clock_path limit for $edge"
      set missing 1
      continue
    }
    set limit [dict get $limits [list $clock $edge]]
    lappend limit_text "$edge limit $limit ps"
    foreach entry $slews {
      if {[lindex $entry 1] eq $edge && [lindex $entry 0] > $limit} {
        lappend over $entry
      }
    }
  }
  foreach entry $over {
    puts $report [format "%s %.1f %s %s" $clock {*}$entry]
  }
  set passed [expr {!$missing && ![llength $over] && [llength $slews]}]
  if {!$passed} {
    incr failures
  }
  set verdict [expr {$missing ? "not judged" : "[llength $over] over"}]
  puts [format "clock_slew: %s %s %s %s: %d pins, worst %.1f ps, %s, %s" [expr {$passed ? "PASS" : "FAIL"}] $corner $mode \
    $clock [llength $pins] [lindex $slews 0 0] [join $limit_text ", "] $verdict]
  foreach entry [lrange [expr {[llength $over] ? $over : $slews}] 0 4] {
    puts [format "clock_slew:   %.1f ps %s at %s" {*}$entry]
  }
}

close $report
puts "clock_slew: $corner $mode: $failures failed"
exit [expr {$failures > 0}]
