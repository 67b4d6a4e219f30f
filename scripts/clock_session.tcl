# One corner and one mode of a layout database, with its clock trees collected
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set corner $::env(CORNER)
set mode [file rootname [file tail $::env(SDC_FILE)]]
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef
read_lef $platform/lef/$::env(SHADOW_MASTER).lef

# Liberty of the corner. The SRAMs have a typical view only.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$::env(BANK_MASTER).lib
read_liberty $platform/lib/NLDM/$::env(SHADOW_MASTER).lib
read_db $::env(INPUT_DB)

# Parasitics: sign-off's SPEF of the corner, else our own extraction. Placement estimates serve only to
# try the checks on a database that is not routed yet, and say so in the log.
set parasitics $::env(PARASITICS)
if {$parasitics eq "spef"} {
  set spef [glob -nocomplain $::env(SPEF_DIR)/*[string tolower $corner]*.spef]
  if {[llength $spef] != 1} {
    puts "clock_session: FAIL [llength $spef] SPEF files for corner $corner in $::env(SPEF_DIR)"
    exit 1
  }
  read_spef [lindex $spef 0]
} elseif {$parasitics eq "extract"} {
  read_spef $::env(SPEF_FILE)
} elseif {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_session: note: placement estimates, not extracted parasitics"
} else {
  puts "clock_session: FAIL unknown PARASITICS=$parasitics"
  exit 1
}

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Pin queries crash on a timing graph that is not built yet, which is the case after read_spef
report_worst_slack -max
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  puts "clock_session: FAIL time unit is [sta::unit_scale time] s, not 1 ps"
  exit 1
}

# Clock trees, followed from each clock port through every cell with a combinational arc from the clock
# (buffers, inverters, clock gates). A sink is a clock pin (Liberty's is_clock) with no such arc: a register
# or a macro.
set passes {}
set tree_pins {}
set sinks {}
set started [clock milliseconds]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  set pins $sources
  set clock_sinks {}
  set nets [get_nets -quiet [lmap source $sources {get_full_name $source}]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend pins $pin
      set cell [[$pin instance] liberty_cell]
      set key [$cell name]/[get_property $pin lib_pin_name]
      if {![dict exists $passes $key]} {
        set outputs {}
        foreach arcs [$cell timing_arc_sets] {
          if {[[$arcs from] name] eq [get_property $pin lib_pin_name] && [$arcs role] eq "combinational"} {
            lappend outputs [[$arcs to] name]
          }
        }
        dict set passes $key [lsort -unique $outputs]
      }
      set outputs [dict get $passes $key]
      if {![llength $outputs]} {
        if {[get_property $pin is_clock]} {
          lappend clock_sinks $pin
        }
        continue
      }
      foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction==output"] {
        if {[get_property $output lib_pin_name] in $outputs} {
          lappend pins $output
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "" && $next ne "NULL"} {
            lappend nets $next
          }
        }
      }
    }
  }
  dict set tree_pins $name $pins
  dict set sinks $name $clock_sinks
  puts [format "clock_session: %s %s %s: %d tree pins, %d sinks (%s parasitics, %.0f s)" $corner $mode $name [llength $pins] \
    [llength $clock_sinks] $parasitics [expr {([clock milliseconds] - $started) / 1000.0}]]
}
