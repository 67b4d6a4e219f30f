# Clock tree stage: trees for clk and reg_clk, macros hung on the register tree, repair against propagated clocks
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set stage_start [clock seconds]

set db [ord::get_db]
set block [ord::get_db_block]

# Macro clock pins off the clock
# The tree builder puts macros on a tree of their own, which lands them far from the flops' latency. So the
# 32 macro clock pins leave the net here, and each is driven after the tree from beside a register leaf.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins disconnected"

# Tree
estimate_parasitics -placement
# Levels are balanced, because the 235 clock gates otherwise put their branches a level off the free ones.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
puts "cts: tree built after [expr {[clock seconds] - $stage_start}] s"

# Register tree delay
# The latency balancer puts a chain of delay buffers ahead of the tree of the ungated flops (clk_regs), from
# its own delay estimate, and they landed 75 ps after the mean of the gated flops at SS (487 against 419 ps,
# the worst gated subtree at 477). As many buffers of the chain as that difference holds are taken out, once
# the macros hang on the register tree and repair has sized the tree's loads.
proc flop_means {} {
  global block
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {0 {} 1 {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set times [clock_arrival [sta::find_pin "[$inst getName]/CLK"]]
    if {[dict exists $times ss]} {
      dict lappend arrivals [expr {![ungated $net]}] [dict get $times ss]
    }
  }
  if {![llength [dict get $arrivals 0]] || ![llength [dict get $arrivals 1]]} {
    return {0.0 0.0}
  }
  return [lmap kind {0 1} {expr {[tcl::mathop::+ {*}[dict get $arrivals $kind]] / [llength [dict get $arrivals $kind]]}}]
}

proc pin_arrival {inst} {
  return [dict get [clock_arrival [sta::find_pin "[$inst getName]/A"]] ss]
}

proc trim_register_delay {} {
  global block
  set chain {}
  set regs_root [$block findInst clkbuf_regs_0_clk]
  if {$regs_root ne "NULL"} {
    set stage $regs_root
    while {1} {
      set driver ""
      foreach iterm [[[$stage findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
        break
      }
      set chain [linsert $chain 0 $driver]
      set stage $driver
    }
  }
  lassign [flop_means] ungated_mean gated_mean
  puts [format "cts: flop latency at SS, ungated %.1f ps, gated %.1f ps, %d delay buffers ahead of the register tree" \
    $ungated_mean $gated_mean [llength $chain]]
  if {[llength $chain]} {
    set step [expr {([pin_arrival $regs_root] - [pin_arrival [lindex $chain 0]]) / [llength $chain]}]
    set cut [expr {min([llength $chain], max(0, round(($ungated_mean - $gated_mean) / $step)))}]
    foreach buffer [lrange $chain [expr {[llength $chain] - $cut}] end] {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    lassign [flop_means] ungated_mean gated_mean
    puts [format "cts: %d delay buffers of %.1f ps taken out, ungated %.1f ps, gated %.1f ps" $cut $step $ungated_mean $gated_mean]
  }
}

# Whether a net reaches the clk port through buffers alone. A leaf behind a clock gate would gate the macro.
proc ungated {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Register leaves: tree buffers of clk that drive flop clock pins, with the net one buffer above them
proc register_leaves {} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![ungated [[$inst findITerm A] getNet]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set flops 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops} {
      lassign [$inst getLocation] x y
      set feed [[$inst findITerm A] getNet]
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set feed [[[$iterm getInst] findITerm A] getNet]
        }
      }
      lappend leaves [list $inst $feed $x $y]
    }
  }
  return $leaves
}

# Macros onto the register tree
# Each macro pin gets a buffer beside it, fed from the net one level above the nearest register leaf. A
# sibling of the leaves put the macros 35 ps after the read crossbar's flops, and the bank inputs then
# missed hold by 170 ps at FF, so the macros are clocked a level earlier, which also helps the read path.
# A macro clock pin loads 25 fF, about fifty flops, so its buffer is a size above the leaves'.
set leaves [register_leaves]
set hung 0
foreach entry $macro_clock_pins {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_input x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_inst leaf_input
  incr hung
  set name "macro_clkbuf_$hung"
  set buffer [odb::dbInst_create $block [$db findMaster $::env(MACRO_CLOCK_BUFFER)] $name]
  set net [odb::dbNet_create $block "macro_clk_$hung"]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf_input
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}
global_connect
puts "cts: $hung macro clock pins hung on the register tree"
legalize

# Port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "before repair"

# Repair
# Setup repair is bounded in passes, because the netlist still misses by about 2 ns and an open repair
# runs for hours on it. Hold is repaired without setup misses allowed (CTS_HOLD_ALLOW_SETUP 0), so that
# its buffers stay off the nets that failing long paths share.
repair_design
puts "cts: repair_design done after [expr {[clock seconds] - $stage_start}] s"
trim_register_delay
repair_setup -setup_margin 0 -repair_tns $::env(CTS_REPAIR_TNS_PERCENT) -max_passes $::env(CTS_SETUP_PASSES) -skip_last_gasp
puts "cts: setup repair done after [expr {[clock seconds] - $stage_start}] s"
repair_hold $::env(CTS_HOLD_ALLOW_SETUP)
puts "cts: hold repair done after [expr {[clock seconds] - $stage_start}] s"

# Legal placement
legalize
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_cts.odb
puts "cts: clock tree stage done after [expr {[clock seconds] - $stage_start}] s"

report_tree "after repair"
report_stage_timing cts
