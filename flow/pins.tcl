# Pin placement by edge, in the project's order
set pin_length 0.192
set pin_width 0.024

# Pins of a pattern, in dictionary order (bus bits ascending)
proc pins_named {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly from one end of an edge to the other, each on the nearest track. An edge is the
# side of the L that the pin faces: south, north and the notch top take vertical M5 pins, west and the
# notch west side take horizontal M4 pins.
proc place_along {names edge from to} {
  global pin_length pin_width die_width die_height notch_x notch_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      south { set box [list [expr {$along - $pin_width / 2}] 0 [expr {$along + $pin_width / 2}] $pin_length] }
      north { set box [list [expr {$along - $pin_width / 2}] [expr {$die_height - $pin_length}] [expr {$along + $pin_width / 2}] $die_height] }
      notch_top { set box [list [expr {$along - $pin_width / 2}] $notch_y [expr {$along + $pin_width / 2}] [expr {$notch_y + $pin_length}]] }
      west { set box [list 0 [expr {$along - $pin_width / 2}] $pin_length [expr {$along + $pin_width / 2}]] }
      notch_west { set box [list [expr {$notch_x - $pin_length}] [expr {$along - $pin_width / 2}] $notch_x [expr {$along + $pin_width / 2}]] }
    }
    set layer [expr {$edge in {west notch_west} ? "M4" : "M5"}]
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value $box {expr {round($value * $dbu)}}]
    $bpin setPlacementStatus FIRM
    incr index
  }
}

# South, left of the notch: PHY beats in bit order, clock and reset in the middle
set phy_data [pins_named phy_data*]
set half [expr {[llength $phy_data] / 2}]
set south [concat {phy_valid phy_start} [lrange $phy_data 0 [expr {$half - 1}]] {rst_n clk} [lrange $phy_data $half end]]
place_along $south south [expr {$margin + 2}] [expr {$notch_x - 2}]

# North: CXL.io west, CXL.mem in the middle, CXL.cache east, each over a share of the edge by its pin count.
# They stay over the left part, so that no channel's wires pass the notch banks' strip.
set io_pins [pins_named io_*]
set mem_pins [pins_named mem_*]
set cache_pins [pins_named cache_*]
set north_end $notch_x
set north_step [expr {($north_end - $margin - 4) / double([llength $io_pins] + [llength $mem_pins] + [llength $cache_pins])}]
set io_end [expr {$margin + 2 + [llength $io_pins] * $north_step}]
set mem_end [expr {$io_end + [llength $mem_pins] * $north_step}]
place_along $io_pins north [expr {$margin + 2}] $io_end
place_along $mem_pins north $io_end $mem_end
place_along $cache_pins north $mem_end [expr {$north_end - 2}]

# Notch: retry on its west side near the tracker, credits on its top near the read side
place_along [pins_named tx_retry_*] notch_west [expr {$margin + 10}] [expr {$notch_y - 10}]
place_along [pins_named tx_credit_*] notch_top [expr {$notch_x + 10}] [expr {$die_width - $margin - 10}]

# West, below the bank row: register port above, scan below
set bank_bottom [expr {$core_top - $::env(MACRO_HALO_UM) - [[[ord::get_db] findMaster $::env(BANK_MASTER)] getHeight] / double($dbu)}]
set west_middle [expr {$bank_bottom / 2}]
place_along [pins_named {scan_*}] west [expr {$margin + 10}] [expr {$west_middle - 2}]
place_along [pins_named {reg_*}] west [expr {$west_middle + 2}] [expr {$bank_bottom - 6}]
