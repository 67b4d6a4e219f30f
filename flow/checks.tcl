# CI checks on a placed database in one mode: constraints, macros and supplies
set ::check_mode $::env(CHECK_MODE)
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set failures 0

proc item {name passed detail} {
  global failures check_mode
  puts [format "check: %-4s %-6s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $check_mode $name $detail]
  if {!$passed} {
    incr failures
  }
}

# Unconstrained endpoints and the rest of check_setup
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift every register behind a
# clock gate reads as unconstrained. There the count is only printed, and the sign-off's early run judges it.
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock
set setup_report [string trim [sta::redirect_string_end]]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [string trim [sta::redirect_string_end]]
if {$check_mode eq "func"} {
  set setup_report [string trim "$setup_report\n$endpoint_report"]
} elseif {$endpoint_report ne ""} {
  puts "check: NOTE $check_mode constrained    endpoints not judged here: [lindex [split $endpoint_report "\n"] 0]"
}
item constrained [expr {$setup_report eq ""}] [expr {$setup_report eq "" ? "check_setup is clean" : [lrange [split $setup_report "\n"] 0 5]}]

# Macros: inside the core, off the notch, on the manufacturing grid, fixed, no overlap
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && [$box xMax] == [[$block getDieArea] xMax] && [$box yMin] == 0} {
    set notch $box
  }
}
set illegal {}
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set clear [expr {$notch eq "" || [$box xMax] <= [$notch xMin] || [$box yMin] >= [$notch yMax]}]
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
  set alone 1
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set alone 0
    }
  }
  if {!($inside && $clear && $on_grid && $fixed && $alone)} {
    lappend illegal "[$macro getName] (inside $inside, off notch $clear, on grid $on_grid, fixed $fixed, alone $alone)"
  }
}
item macros [expr {[llength $macros] && ![llength $illegal]}] "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 2]"

# Legal placement of every instance
set legal [expr {![catch {check_placement -verbose} message]}]
item placement $legal [expr {$legal ? "check_placement is clean" : $message}]

# Supplies: every supply pin on its net, and each net's grid connected
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
item supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins off their net [lrange $loose 0 3]"
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  item grid_$net $connected [expr {$connected ? "check_power_grid is clean" : $message}]
}

exit [expr {$failures > 0}]
