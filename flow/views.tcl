# Hand-off views of the final layout. VIEW=abstract writes the LEF and the netlist, VIEW=sdc the constraints
# of one mode (VIEW_MODE) with its clock latencies, and VIEW=timing the Liberty of one corner (VIEW_CORNER), each
# in a session of its own.
set ::clock_tree_built 1
set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
set views $::env(RESULTS_DIR)/views
set design $::env(DESIGN_NAME)

# Abstract and netlist
# The LEF is written as the bounding rectangle here and cut to the L by flow/notch_lef.py, which takes the
# notch from the placement blockage at the die's lower right corner.
if {$::env(VIEW) eq "abstract"} {
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] && [$box xMin] > [$die xMin]} {
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$notch eq ""} {
    puts "views: FAIL no placement blockage at the die's lower right corner"
    exit 1
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.rect.lef
  set notch_file [open $views/notch.txt w]
  puts $notch_file "[$block getDbUnitsPerMicron] $notch"
  close $notch_file
  write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] $views/$design.v
  puts "views: $design.rect.lef, notch.txt ($notch) and $design.v written"
  exit
}

# Constraints of one mode
# The mode's SDC is read after the final parasitics, so that its port budgets are resolved against the
# routed tree, and write_sdc leaves each budget on the reference pin that it found.
if {$::env(VIEW) eq "sdc"} {
  set mode $::env(VIEW_MODE)
  set platform $::env(PLATFORM_DIR)
  set_thread_count $::env(THREADS)
  source $platform/liberty_suppressions.tcl
  define_corners ss ff
  foreach corner {ss ff} {
    read_corner_libraries $corner $corner
  }
  read_db $::env(INPUT_DB)
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(VIEW_SPEF)
  }

  # Port registers, found before the mode's case analysis so that both modes count the same ones. Clock,
  # scan and reset ports are left out, since scan_en reaches every flop.
  set other_ports [get_ports {clk reg_clk scan_en scan_in* scan_out* rst_n reg_rst_n}]
  set data_inputs [lmap port [all_inputs] {expr {$port in $other_ports ? [continue] : $port}}]
  set data_outputs [lmap port [all_outputs] {expr {$port in $other_ports ? [continue] : $port}}]
  set port_registers(input) [get_fanout -from $data_inputs -endpoints_only -only_cells -flat]
  set port_registers(output) [get_fanin -to $data_outputs -startpoints_only -only_cells -flat]

  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc
  report_worst_slack -max
  report_worst_slack -min

  # Clock latency at the port registers
  # A port register is a flop that an input reaches, or an output starts from, through logic alone. The
  # macros are left out, since their clock pins are reached later than the flops'. The latency of a register
  # is the mean of its early and late arrival of the rising edge.
  proc rising_arrival {pin clock corner} {
    set early {}
    set late {}
    foreach side {min max} list {early late} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
          lappend $list [$path arrival]
        }
      }
      $paths finish
    }
    if {![llength $early] || ![llength $late]} {
      return ""
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]]
  }

  set latency_file [open $views/latency_$mode.tsv w]
  puts $latency_file "mode\tclock\tcorner\tregisters\tfound\tclocked\tmin_ps\tmean_ps\tmax_ps"
  foreach clock {clk reg_clk} {
    foreach corner {ss ff} {
      foreach side {input output} {
        set arrivals {}
        set found 0
        foreach pin [get_pins -quiet -of_objects $port_registers($side) -filter "is_register_clock == 1"] {
          if {[string match fake* [[[$pin instance] cell] name]]} {
            continue
          }
          incr found
          set arrival [rising_arrival $pin $clock $corner]
          if {$arrival ne ""} {
            lappend arrivals $arrival
          }
        }
        if {![llength $arrivals]} {
          continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $latency_file [format "%s\t%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f" $mode $clock $corner $side $found [llength $arrivals] \
          [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
      }
    }
  }
  close $latency_file
  puts "views: ${design}_$mode.sdc and latency_$mode.tsv written"
  exit
}

# One corner
# With several corners loaded, the fast view takes the slow clock-to-output, which hides hold at the top.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
read_physical_views
read_corner_libraries $corner
read_db $::env(INPUT_DB)

# Constraints without set_driving_cell, because write_timing_model would count the clock port's driver
# into every arc. Shift is held off, as in the functional mode of sign-off.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: ${design}_$corner.lib written"
