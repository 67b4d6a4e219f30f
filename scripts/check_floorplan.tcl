# Holds the placed design and the flow settings to the floorplan and scan targets (exit 1 on any miss)
set platform $::env(PLATFORM_DIR)
set design_file $::env(DESIGN_FILE)
if {[file extension $design_file] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$::env(BANK_MASTER).lef
  read_lef $platform/lef/$::env(SHADOW_MASTER).lef
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc item {name passed detail} {
  global failures
  puts [format "check_floorplan: %-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Outline and notch. The notch is the hard placement blockage in the die's lower right corner.
set die [$block getDieArea]
set core [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set notch $box
  }
}
item notch [expr {$notch ne ""}] [expr {$notch eq "" ? "no placement blockage in the lower right corner" : \
  "x [um [$notch xMin]] to [um [$notch xMax]], y [um [$notch yMin]] to [um [$notch yMax]]"}]
if {$notch eq ""} {
  exit 1
}
set notch_x [$notch xMin]
set notch_y [$notch yMax]

# Signal layers blocked over the notch, up to the rail clearance at its top
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box xMax] >= [$die xMax] && [$box yMin] <= 0 && [$box yMax] >= $notch_y - $dbu / 5} {
    lappend notch_layers [[$box getTechLayer] getName]
  }
}
set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {$layer in $notch_layers ? [continue] : $layer}}]
item notch_routing [expr {![llength $missing]}] "signal layers blocked in the notch: [lsort $notch_layers]"
set shape_ok [expr {abs(double([$die dx]) / [$die dy] - 2.0) < 0.01 && abs(double([$die xMax] - $notch_x) / [$die dx] - $::env(NOTCH_WIDTH_SHARE)) < 0.01 \
  && abs(double($notch_y) / [$die dy] - $::env(NOTCH_HEIGHT_SHARE)) < 0.01}]
item outline $shape_ok "die [um [$die dx]] x [um [$die dy]] um, notch [um [expr {[$die xMax] - $notch_x}]] x [um $notch_y] um"

# Area of the L core
set core_area [expr {double([$core dx]) * [$core dy]}]
set notch_in_core [expr {double([$core xMax] - $notch_x) * ($notch_y - [$core yMin])}]
set l_area [expr {($core_area - $notch_in_core) / ($dbu * $dbu)}]

proc placed_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / ($dbu * $dbu)}]
}

# Utilization at the start, from the floorplan database, or at the end, from the final cells
set now [expr {100.0 * [placed_area $block] / $l_area}]
set final_stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
if {$final_stage} {
  # The ceiling is the global placement density: the L core as a whole can hold no more than the placer
  # was allowed to pack anywhere.
  set ceiling [expr {100.0 * $::env(PLACE_DENSITY)}]
  item l_utilization [expr {$now <= $ceiling}] [format "%.1f%% of %.0f um2 in the final cells and macros (at most %.0f%%)" \
    $now $l_area $ceiling]
} elseif {[info exists ::env(START_DB)]} {
  set target [expr {100.0 * $::env(CORE_UTILIZATION)}]
  set placed_db [ord::get_db]
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(START_DB)
  set start [expr {100.0 * [placed_area [[$start_db getChip] getBlock]] / $l_area}]
  # With the width given (DIE_WIDTH_UM), the outline no longer follows the netlist, so its utilization may
  # fall below the target as the RTL shrinks, but never above it.
  if {[info exists ::env(DIE_WIDTH_UM)] && $::env(DIE_WIDTH_UM) ne ""} {
    item start_utilization [expr {$start <= $target + 1.0}] [format "%.1f%% of %.0f um2 at the floorplan (fixed outline, at most %.0f%%), %.1f%% now" \
      $start $l_area [expr {$target + 1.0}] $now]
  } else {
    item start_utilization [expr {abs($start - $target) <= 1.0}] [format "%.1f%% of %.0f um2 at the floorplan (target %.0f%%), %.1f%% now" \
      $start $l_area $target $now]
  }
} else {
  item start_utilization 0 "no floorplan database given"
}

# Macros and cells against the notch and the macro keep-outs
# At global placement cells are not yet legalized, so they are judged by their centres there, and the
# halo is judged once they are.
set global_stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"}]
set halo [expr {$global_stage ? 0 : round($::env(MACRO_HALO_UM) * $dbu)}]
set macros {}
set in_notch {}
set in_halo {}
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {$global_stage} {
    set x_reach [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_reach [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set x_reach [$box xMax]
    set y_reach [$box yMin]
  }
  if {$x_reach > $notch_x && $y_reach < $notch_y} {
    lappend in_notch [$inst getName]
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
item notch_empty [expr {![llength $in_notch]}] "[llength $in_notch] instances in the notch [lrange $in_notch 0 4]"

set overlapping {}
foreach macro $macros {
  set keep [$macro getBBox]
  set x1 [expr {[$keep xMin] - $halo}]
  set y1 [expr {[$keep yMin] - $halo}]
  set x2 [expr {[$keep xMax] + $halo}]
  set y2 [expr {[$keep yMax] + $halo}]
  foreach other $macros {
    set box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
      lappend overlapping [$macro getName]
    }
  }
  foreach cell $cells {
    set box [$cell getBBox]
    if {$global_stage} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        lappend in_halo [$cell getName]
      }
    } elseif {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend in_halo [$cell getName]
    }
  }
}
item macro_overlap [expr {![llength $overlapping]}] "[llength $macros] macros, [llength $overlapping] overlapping"
item keep_out [expr {![llength $in_halo]}] "[llength $in_halo] cells within [um $halo] um of a macro[expr {$global_stage ? " (centres, global placement)" : ""}] [lrange $in_halo 0 4]"

# Macro orientation: facing pairs in name order, the left one mirrored so both pin edges face the channel.
# Bank pairs are also flipped top to bottom where BANK_FLIP is set.
# Macros of one master from west to east, so that neighbours form the pairs whatever their names
proc pairs_of {macros master} {
  set found {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $master} {
      lappend found [list [[$macro getBBox] xMin] $macro]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
foreach master [list $::env(BANK_MASTER) $::env(SHADOW_MASTER)] {
  set flipped [expr {$master eq $::env(BANK_MASTER) && $::env(BANK_FLIP)}]
  set left_orient [expr {$flipped ? "R180" : "MY"}]
  set right_orient [expr {$flipped ? "MX" : "R0"}]
  set ordered [pairs_of $macros $master]
  set wrong {}
  for {set index 0} {$index + 1 < [llength $ordered]} {incr index 2} {
    set left [lindex $ordered $index]
    set right [lindex $ordered [expr {$index + 1}]]
    if {[$left getOrient] ne $left_orient || [$right getOrient] ne $right_orient || [[$left getBBox] xMax] >= [[$right getBBox] xMin] \
        || [[$left getBBox] yMin] != [[$right getBBox] yMin]} {
      lappend wrong [$left getName]
    }
  }
  set single [expr {[llength $ordered] % 2}]
  item "pairs_$master" [expr {![llength $wrong] && !$single && [llength $ordered]}] \
    "[expr {[llength $ordered] / 2}] facing pairs, [llength $wrong] wrong [lrange $wrong 0 2]"
}
set over_notch 0
foreach bank [pairs_of $macros $::env(BANK_MASTER)] {
  if {[[$bank getBBox] xMin] >= $notch_x} {
    incr over_notch
  }
}
set banks [llength [pairs_of $macros $::env(BANK_MASTER)]]
item bank_rows [expr {$banks - $over_notch == 2 * $::env(BANK_PAIRS_LEFT)}] \
  "[expr {($banks - $over_notch) / 2}] pairs over the left part, [expr {$over_notch / 2}] over the notch"

# Pin sides
set edges {
  south {phy_* clk rst_n}
  north {io_* cache_* mem_*}
  notch_west {tx_retry_*}
  notch_top {tx_credit_*}
  west {reg_* scan_*}
}
set misplaced {}
set north_order {}
set signal_pins [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
foreach bterm $signal_pins {
  set name [$bterm getName]
  set edge ""
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {$edge eq "" || ![llength $bpins]} {
    lappend misplaced $name
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  switch $edge {
    south { set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $notch_x}] }
    north { set ok [expr {[$box yMax] == [$die yMax]}] }
    west { set ok [expr {[$box xMin] == [$die xMin]}] }
    notch_west { set ok [expr {[$box xMax] == $notch_x && [$box yMax] <= $notch_y}] }
    notch_top { set ok [expr {[$box yMin] == $notch_y && [$box xMin] >= $notch_x}] }
  }
  if {!$ok} {
    lappend misplaced $name
  }
  if {$edge eq "north"} {
    lappend north_order [list [$box xMin] [lindex [split $name _] 0]]
  }
}
item pin_sides [expr {![llength $misplaced]}] "[llength $signal_pins] signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
set groups {}
foreach entry [lsort -integer -index 0 $north_order] {
  if {[lindex $groups end] ne [lindex $entry 1]} {
    lappend groups [lindex $entry 1]
  }
}
item north_order [expr {$groups eq {io mem cache}}] "west to east: $groups"

# Scan: every flop a scan flop, 16 chains from scan_in to scan_out
set plain {}
set scan_flops 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF|SDFL)} $master]} {
    lappend plain [$cell getName]
  }
}
item scan_flops [expr {![llength $plain]}] "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 2]"

# Scan inputs and ports that a net reaches, through the buffers and inverters that repair puts in
proc scan_reach {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_reach [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}
set chains 0
set chained 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reaches 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set reach [scan_reach $net]
    set next [lsearch -inline -index 0 $reach flop]
    if {$next eq ""} {
      set reaches [expr {[lsearch -exact $reach [list port "scan_out\[$chain\]"]] >= 0}]
      break
    }
    incr length
    set net [[[lindex $next 1] findITerm QN] getNet]
  }
  if {$length > 0 && $reaches} {
    incr chains
    incr chained $length
  }
  lappend lengths $length
}
if {$chained == 0} {
  item scan_chains 0 "not stitched"
} else {
  item scan_chains [expr {$chains == 16 && $chained == $scan_flops}] "$chains of 16 chains reach scan_out, $chained of $scan_flops flops, lengths $lengths"
}

# Routing layers and Vt share
set top_layer [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set high {}
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
item routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && ![llength $high]}] \
  "flow top signal layer $::env(MAX_ROUTING_LAYER), [llength $high] pins above it"
set slvt 0
set logic 0
foreach cell $cells {
  if {[[$cell getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr logic
  if {[string match *_SL [[$cell getMaster] getName]]} {
    incr slvt
  }
}
item slvt_share [expr {$slvt <= 0.25 * $logic}] [format "%d of %d cells SLVT (%.1f%%, at most 25%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
