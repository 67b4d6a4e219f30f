# Placement stage: scan flops, global placement, chain stitching, repair and legal placement
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set stage_start [clock seconds]

# Scan flops
# The kit's DFFHQN and SDFH differ only in SE and SI, but odb refuses swapMaster across a different pin count,
# so every flop is rebuilt under its own name. SE goes to scan_en, and SI is tied by the stitching below.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
set unswapped [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^ASYNC}]]
puts "place: $swapped flops swapped to scan flops, $unswapped left"

# The rebuilt flops join the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Global placement
global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  {*}[expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]

# Partial blockages only steer global placement. They go before legalization, because check_placement
# counts the fixed taps inside one as placed off the rows (DPL-0004).
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
puts "place: global placement done after [expr {[clock seconds] - $stage_start}] s"

# Cells over the bank row and north of it
# Global placement leaves some cells over the banks, and repair puts wire buffers there. Each goes straight
# down under the bank row, as far below its foot as it stood above it, scaled to the 20 um under the row, so
# that repair times it near where it will stay and legalization does not have to spread a pile of them along
# one row. The strip between the row and the north edge has no placement rows, and buffer_ports puts the
# port buffers of the north-edge pins there (1,107 of them); those go right to the foot. Left there, no site
# lies within legalization's vertical limit, so each one searched the whole window and legalization ran for
# 7 to 55 minutes in the second floorplan record; moved, it takes half a minute.
proc clear_bank_row {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
  set row_bottom ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
      continue
    }
    set box [$inst getBBox]
    if {$row_bottom eq "" || [$box yMin] < $row_bottom} {
      set row_bottom [$box yMin]
      set row_top [$box yMax]
      set row_end [$box xMax]
    }
    set row_end [expr {max($row_end, [$box xMax])}]
  }
  set below [expr {$row_bottom - $halo}]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > $below && [$box xMin] < $row_end + $halo} {
      set depth [expr {double([$box yMin] - $below) / ($row_top + $halo - $below)}]
      if {$depth >= 1.0} {
        set depth 0.0
      }
      set drop [expr {round(max(0.0, $depth) * 20.0 * $dbu)}]
      $inst setLocation [$box xMin] [expr {$below - [$master getHeight] - $drop}]
      incr moved
    }
  }
  puts "place: $moved cells moved from over the bank row to its foot"
}
if {$::env(BANK_ROW_CLEAR)} {
  clear_bank_row
}

# Clock root of a register clock net, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# The register or port behind a data pin, through inverters and buffers
proc data_source {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list cell ""]
}

# Scan flops by clock domain, with their place
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict set domain_of $inst [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains [dict get $domain_of $inst] [list $inst $x $y]
}

# A first synchronizer stage samples another domain's register or a reset pin. No chain may end on one,
# because its scan-out path would then carry a metastable value.
proc first_stage {inst} {
  global domain_of
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {$source in {rst_n reg_rst_n}}]
  }
  return [expr {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]}]
}

# Chains
# Chains 0 to 14 take the clk domain and chain 15 the reg_clk domain. A shift hop between flops behind
# different clock gates sees the skew between their subtrees, and chains cut from bands across the die
# left 13,833 hold misses after the tree, most of them on SI pins. So the flops are chained gate by gate:
# the groups of one clock net follow each other in a snake over the die, and the flops of a group in a
# snake of 20 um bands, and the list is then cut into equal chains.
proc snake {entries band} {
  set rows {}
  foreach entry $entries {
    dict lappend rows [expr {int([lindex $entry 2] / $band)}] $entry
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {$row % 2} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
  }
  return $order
}

proc gate_order {flops} {
  global dbu
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    lappend centres [list $net $x $y]
  }
  set order {}
  foreach centre [snake $centres [expr {40 * $dbu}]] {
    lappend order {*}[snake [dict get $groups [lindex $centre 0]] [expr {20 * $dbu}]]
  }
  return $order
}

set chains {}
set core_flops [gate_order [dict get $domains clk]]
set chain_count 15
set chain_size [expr {int(ceil([llength $core_flops] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $chain_size}] [expr {($chain + 1) * $chain_size - 1}]]
}
lappend chains [gate_order [dict get $domains reg_clk]]
foreach domain [dict keys $domains] {
  if {$domain ni {clk reg_clk}} {
    puts "place: [llength [dict get $domains $domain]] scan flops on clock '$domain' are left out of the chains"
  }
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set order [lmap entry [lindex $chains $chain] {lindex $entry 0}]
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [first_stage [lindex $order $last]]} {
    incr last -1
  }
  set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]

  # scan_in to the first SI, each QN to the next SI, the last QN to the buffer that drives scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $chain_file "$chain [$flop getName]"
  }
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      [[$iterm getInst] findITerm A] connect $previous
    }
  }
  puts "place: chain $chain has [llength $order] flops"
}
close $chain_file

# The global placement with its chains, legalized, is the database that CI judges
if {[info exists ::env(STOP_AFTER_GLOBAL)] && $::env(STOP_AFTER_GLOBAL)} {
  detailed_placement -max_displacement $::env(LEGAL_DISPLACEMENT_UM)
}
global_connect
write_db $::env(RESULTS_DIR)/3_1_global.odb
if {[info exists ::env(STOP_AFTER_GLOBAL)] && $::env(STOP_AFTER_GLOBAL)} {
  puts "place: stopped after global placement and stitching"
  exit
}

# High-fanout nets
# Select lines, enables and scan_en reach hundreds to 16,000 pins. Left to repair_design they give slews of
# microseconds, and every repair then re-times huge cones (over an hour at 93,000 cells). So each such net
# first gets a tree of buffers, one for every group of nearby loads, split by location. The levels above
# the leaves drive buffers spread over the die, so they take a stronger buffer.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

proc buffer_net {net limit} {
  global block fanout_buffers
  set master [[ord::get_db] findMaster $::env(FANOUT_BUFFER)]
  set trunk_master [[ord::get_db] findMaster $::env(FANOUT_TRUNK_BUFFER)]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  while {[llength $loads] > $limit} {
    set inputs {}
    foreach group [split_loads $loads $limit] {
      incr fanout_buffers
      set buffer [odb::dbInst_create $block $master "fanout_buffer_$fanout_buffers"]
      set branch [odb::dbNet_create $block "fanout_net_$fanout_buffers"]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      lappend inputs [list [$buffer findITerm A] $x $y]
    }
    set loads $inputs
    set master $trunk_master
  }
}

set fanout_buffers 0
set fanout_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set fanout 0
  set clock_net 0
  foreach iterm [$net getITerms] {
    incr fanout [$iterm isInputSignal]
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set clock_net 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk reg_clk}} {
      set clock_net 1
    }
  }
  if {$fanout > $::env(FANOUT_LIMIT) && !$clock_net} {
    buffer_net $net $::env(FANOUT_GROUP)
    incr fanout_nets
  }
}
puts "place: $fanout_nets high-fanout nets buffered with $fanout_buffers buffers"

# Nets across the bank row
# A north-edge port's net runs over the banks, where no row can take a repeater. Buffered at the north
# edge and repaired there, each of the 1,104 north outputs had 3 to 6 buffers behind its port (1aa4547),
# and the clearing after repair stacked the port buffer and the repeaters that repair had put over the row
# at the row's foot, 1,174 cells in its lowest 2 um; global route then overflowed at that foot. So the port
# buffers go to the foot before repair, each under its pin, and the net from the port buffer to the pin is
# dont_touch from here on: its driver is the only cell on it, and the row keeps no repeater.
proc hold_row_crossings {} {
  set block [ord::get_db_block]
  set row_top ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
      set top [[$inst getBBox] yMax]
      if {$row_top eq "" || $top > $row_top} {
        set row_top $top
      }
    }
  }
  set held 0
  foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [[$pin getBBox] yMin] < $row_top} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      error "place: north port [$bterm getName] is not buffered by one cell"
    }
    $net setDoNotTouch 1
    incr held
  }
  puts "place: $held nets across the bank row held (dont_touch) with their port buffer at the row's foot"
}

# Repair
estimate_parasitics -placement
buffer_ports
if {$::env(BANK_ROW_CLEAR)} {
  clear_bank_row
  hold_row_crossings
  estimate_parasitics -placement
}
repair_design
puts "place: repair_design done after [expr {[clock seconds] - $stage_start}] s"
if {$::env(BANK_ROW_CLEAR)} {
  clear_bank_row
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS_PERCENT)
  puts "place: repair_timing done after [expr {[clock seconds] - $stage_start}] s"
}

# Legal placement
# Setup repair puts a few more buffers inside the bank row's blockage. Without BANK_ROW_CLEAR, legalization
# has to move them, and the north port buffers, out by up to its vertical limit.
if {$::env(BANK_ROW_CLEAR)} {
  clear_bank_row
}
detailed_placement -max_displacement $::env(LEGAL_DISPLACEMENT_UM)
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/3_place.odb
puts "place: placement done after [expr {[clock seconds] - $stage_start}] s"

# Reports at SS
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area
