# Power grid: rails on M1 and M2, straps on M5 to M9 inside the L, denser straps over the shadow queue
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 to M7 stay at a 10.8 um pitch for each rail, since signals are crowded there. M8 and M9 carry no signal,
# so they are as dense as their spacing rule allows (0.48 um straps 0.06 um apart).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.06 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.06 -pitch 1.08 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays break the V6 and V8 spacing rules, so these two take a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: supply pins run across each macro on M4. The banks take M5 straps under the core grid.
# A shadow-queue macro draws about seven times the banks' current per area, so it gets its own M5, M6 and M7
# straps at a quarter of the core pitch.
set halo $::env(MACRO_HALO_UM)
# The bank grid's halo is half a row pair at the bottom, so that the core's M5 straps reach the rail on the bank
# row's lower edge (with the full halo they stopped 0.25 um short of it, and VSS dropped 35 mV there).
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(BANK_MASTER) -halo [list $halo 0.27 $halo $halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name shadows -voltage_domains CORE -macro -cells $::env(SHADOW_MASTER) -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid shadows -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid shadows -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid shadows -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid shadows -layers {M4 M5}
add_pdn_connect -grid shadows -layers {M5 M6}
add_pdn_connect -grid shadows -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid shadows -layers {M7 M8}

# Notch: M8 and M9 get obstructions over it while pdngen runs, so that no strap crosses it. The floorplan's own
# obstructions cover M1 to M7 there.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set notch_obstructions {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    foreach layer {M8 M9} {
      lappend notch_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![llength $notch_obstructions]} {
  error "pdn: no notch blockage found"
}

pdngen

foreach obstruction $notch_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Rail vias in short pieces: pdngen joins the M1 and M2 rails with one via array as long as the rail, and the
# static drop analysis places a via at its centre only, so the cells' current ran up to 200 um along M1.
# Each array is cut into arrays of at most 60 cuts (2.16 um), on the same cut positions.
set piece_cuts 60
set split_vias [dict create]
set replaced 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      set params [$via getViaParams]
      set cuts [$params getNumCutCols]
      if {[[$via getBottomLayer] getName] ne "M1" || [$params getNumCutRows] != 1 || $cuts <= $piece_cuts} {
        continue
      }
      set cut_pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
      lassign [$box getViaXY] centre_x centre_y
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      for {set first 0} {$first < $cuts} {incr first $piece_cuts} {
        set count [expr {min($piece_cuts, $cuts - $first)}]
        if {![dict exists $split_vias $count]} {
          set piece [odb::dbVia_create $block "rail_via_${count}"]
          $params setNumCutCols $count
          $piece setViaParams $params
          dict set split_vias $count $piece
        }
        set offset [expr {($first * 2 + $count - $cuts) * $cut_pitch / 2}]
        odb::dbSBox_create $swire [dict get $split_vias $count] [expr {$centre_x + $offset}] $centre_y $type
      }
      incr replaced
    }
  }
}
puts "pdn: $replaced rail via arrays cut into pieces of at most $piece_cuts cuts"
