# Macro placement: banks in facing pairs above the front end, shadow queue behind the PHY pins
set halo $::env(MACRO_HALO_UM)

# Macros of one master whose instance name matches, in name order (bank and beat-bit order)
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place one facing pair from its left edge: the left macro is mirrored, so both pin edges face the channel.
# A flipped pair is also mirrored top to bottom.
proc place_pair {left right x y channel {flip 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[[$block findInst $left] getMaster] getWidth] / double($dbu)}]
  place_macro -macro_name $left -location [list $x $y] -orientation [expr {$flip ? "R180" : "MY"}]
  place_macro -macro_name $right -location [list [expr {$x + $width + $channel}] $y] -orientation [expr {$flip ? "MX" : "R0"}]
  return [expr {$width * 2 + $channel}]
}

set banks [macros_of $::env(BANK_MASTER) $::env(BANK_PATTERN)]
# With BANK_ORDER = class, the row holds the banks by lane class (bank number mod 4), one class to a quarter
# of the row: 0 4 8 12, 1 5 9 13, 2 6 10 14, 3 7 11 15. A lane of the read crossbar then gathers its four
# banks from two neighbouring pairs instead of from the whole row.
if {$::env(BANK_ORDER) eq "class" && [llength $banks] % 4 == 0} {
  set per_class [expr {[llength $banks] / 4}]
  set by_class {}
  for {set position 0} {$position < [llength $banks]} {incr position} {
    lappend by_class [lindex $banks [expr {($position / $per_class) + 4 * ($position % $per_class)}]]
  }
  set banks $by_class
} elseif {$::env(BANK_ORDER) eq "class"} {
  puts "macros: WARNING class order needs a multiple of 4 banks, [llength $banks] are placed in number order"
} elseif {$::env(BANK_ORDER) ne "number"} {
  error "macros: BANK_ORDER must be number or class, not $::env(BANK_ORDER)"
}
puts "macros: bank order [join [lmap name $banks {regsub -all {.*u_bank\\?\[([0-9]+)\\?\].*} $name {\1}}] { }]"
set shadows [macros_of $::env(SHADOW_MASTER) $::env(SHADOW_PATTERN)]
puts "macros: [llength $banks] banks, [llength $shadows] shadow queue macros"

# Banks: one row under the north edge, six pairs across the left part and the rest over the notch next to it.
# Pairs stand back to back with their halos touching, so the pitch less two banks and two halos is the pin channel.
# The strip between the notch and the banks over it joins the front end at full layer capacity.
# The macro's clock, address and enables sit at the north end of the pin edge and its read pins on the lower
# half. With BANK_FLIP a pair is flipped so that the clock end faces south, and its clock buffer then stands
# right under the pin instead of 84 um away. The read pins are then on the upper half.
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pitch $::env(BANK_PAIR_PITCH_UM)
set bank_channel [expr {$pitch - 2 * $bank_width - 2 * $halo}]
set bank_y [expr {floor(($core_top - $halo - $bank_height) / $row_height) * $row_height}]
set pairs [expr {[llength $banks] / 2}]
set left_pairs [expr {min($::env(BANK_PAIRS_LEFT), $pairs)}]
set notch_pairs [expr {$pairs - $left_pairs}]
set left_offset [expr {($notch_x - $margin - $left_pairs * $pitch) / 2}]
set left_start [expr {$margin + $left_offset + $halo}]
set notch_start [expr {$notch_x + $left_offset + $halo}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {$pair < $left_pairs} {
    set x [expr {$left_start + $pair * $pitch}]
  } else {
    set x [expr {$notch_start + ($pair - $left_pairs) * $pitch}]
  }
  place_pair [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]] $x $bank_y $bank_channel $::env(BANK_FLIP)
  set bank_row_end [expr {$x + 2 * $bank_width + $bank_channel + $halo}]
}
puts [format "macros: bank row from y %.3f um, channels %.2f um, left pairs from x %.3f, notch pairs from x %.3f" \
  $bank_y $bank_channel $left_start $notch_start]

# Shadow queue: pair k holds beat bits 128k to 128k+127 and stands centred under those PHY pins
set shadow_master [[$block findInst [lindex $shadows 0]] getMaster]
set shadow_width [expr {[$shadow_master getWidth] / double($dbu)}]
set shadow_channel $::env(SHADOW_CHANNEL_UM)
set bits_per_pair [expr {[llength [pins_named phy_data*]] * 2 / [llength $shadows]}]
for {set pair 0} {$pair < [llength $shadows] / 2} {incr pair} {
  set first [[[lindex [[$block findBTerm "phy_data\[[expr {$pair * $bits_per_pair}]\]"] getBPins] 0] getBBox] xCenter]
  set last [[[lindex [[$block findBTerm "phy_data\[[expr {($pair + 1) * $bits_per_pair - 1}]\]"] getBPins] 0] getBBox] xCenter]
  set centre [expr {($first + $last) / 2.0 / $dbu}]
  set x [expr {$centre - $shadow_width - $shadow_channel / 2.0}]
  place_pair [lindex $shadows [expr {2 * $pair}]] [lindex $shadows [expr {2 * $pair + 1}]] $x $::env(SHADOW_ROW_Y_UM) $shadow_channel
}

# Keep-outs: no cells within a halo of any macro
foreach name [concat $banks $shadows] {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# Bank row: no cells anywhere across its height. The banks block M1 to M4, so only M6 runs across the row,
# and logic placed among the banks pulled the read data sideways over them (global route overflowed by
# 4,611, 95% horizontal, in the bank row). Every unit then sits south of the row, and the bank data runs
# up and down the pin channels.
# The corner east of the last pair keeps its rows.
if {$::env(BANK_ROW_BLOCKAGE)} {
  set bank_top [expr {$bank_y + [$bank_master getHeight] / double($dbu)}]
  set bank_row_end [expr {ceil($bank_row_end / $site_width) * $site_width}]
  set bank_row_band [list [expr {round(($bank_y - $halo) * $dbu)}] [expr {round(($bank_top + $halo) * $dbu)}] \
    [expr {round($bank_row_end * $dbu)}]]
  create_blockage -region [list $margin [expr {$bank_y - $halo}] $bank_row_end [expr {$bank_top + $halo}]]
  puts [format "macros: bank row %.2f to %.2f um kept free of cells up to x %.2f um" [expr {$bank_y - $halo}] \
    [expr {$bank_top + $halo}] $bank_row_end]
}

# Band under the bank row: the read crossbar, the write data rotation and the channel FIFOs all crowd to
# the banks' pin channels, and the first detailed route left nearly all of its violations in the 20 um
# under the row. A density cap there makes global placement spread them south.
if {$::env(BANK_BAND_DENSITY) < 1.0} {
  set band_bottom [expr {$bank_y - $halo - $::env(BANK_BAND_HEIGHT_UM)}]
  create_blockage -region [list $margin $band_bottom $bank_row_end [expr {$bank_y - $halo}]] \
    -max_density [expr {round($::env(BANK_BAND_DENSITY) * 100)}]
  puts [format "macros: band %.2f to %.2f um under the bank row at most %.0f%% cells" $band_bottom \
    [expr {$bank_y - $halo}] [expr {$::env(BANK_BAND_DENSITY) * 100}]]
}

# Density caps on given boxes (PLACE_DENSITY_CAPS: x0 y0 x1 y1 share, in um, repeated), for global placement only
if {[info exists ::env(PLACE_DENSITY_CAPS)] && [llength $::env(PLACE_DENSITY_CAPS)]} {
  if {[llength $::env(PLACE_DENSITY_CAPS)] % 5} {
    error "macros: PLACE_DENSITY_CAPS takes x0 y0 x1 y1 share for each box"
  }
  foreach {x0 y0 x1 y1 share} $::env(PLACE_DENSITY_CAPS) {
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [expr {round($share * 100)}]
    puts [format "macros: box %.1f %.1f %.1f %.1f um at most %.0f%% cells" $x0 $y0 $x1 $y1 [expr {$share * 100}]]
  }
}

# Corner east of the last pair: its rows take overflow, not whole units. Open, it drew credit_return and
# the read scheduler 80 um east of the write crossbar, and placement repair started 1.3 ns further behind.
if {$::env(CORNER_DENSITY) < 1.0} {
  create_blockage -region [list $bank_row_end [expr {$bank_y - $halo}] $core_right $core_top] \
    -max_density [expr {round($::env(CORNER_DENSITY) * 100)}]
  puts [format "macros: corner from x %.2f um at most %.0f%% cells" $bank_row_end [expr {$::env(CORNER_DENSITY) * 100}]]
}

# Notch strip: the notch banks' read and write data leaves the row through the strip between the notch and
# those banks, and enters the left part through its 21 um high end. Cells there are kept sparse, so that
# the strip stays a route.
set strip_density $::env(NOTCH_STRIP_DENSITY)
if {$strip_density < 1.0} {
  create_blockage -region [list [expr {$notch_x - $::env(NOTCH_STRIP_REACH_UM)}] $notch_y $core_right [expr {$bank_y - $halo}]] \
    -max_density [expr {round($strip_density * 100)}]
  puts [format "macros: notch strip %.2f to %.2f um at most %.0f%% cells" $notch_y [expr {$bank_y - $halo}] [expr {$strip_density * 100}]]
}
