# Floorplan stage: the L outline, pins, macros, taps and the power grid
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Measured area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline
# The core is the die less the margin, and the L core is the core less the notch. Its area A(H) at die height H
# is (2-2ab)H^2 - m(6-2a-b)H + 3m^2 for a notch of a times the width and b times the height, solved for the
# utilization target unless the width is frozen in the settings.
set margin $::env(CORE_MARGIN_UM)
set notch_share_x $::env(NOTCH_WIDTH_SHARE)
set notch_share_y $::env(NOTCH_HEIGHT_SHARE)
set site_width 0.054
set row_height 0.270
if {[info exists ::env(DIE_WIDTH_UM)] && $::env(DIE_WIDTH_UM) ne ""} {
  set die_height [expr {$::env(DIE_WIDTH_UM) / 2.0}]
} else {
  set l_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
  set quad [expr {2.0 - 2.0 * $notch_share_x * $notch_share_y}]
  set lin [expr {$margin * (6.0 - 2.0 * $notch_share_x - $notch_share_y)}]
  set const [expr {3.0 * $margin * $margin - $l_area}]
  set die_height [expr {($lin + sqrt($lin * $lin - 4.0 * $quad * $const)) / (2.0 * $quad)}]
}
set core_rows [expr {int(ceil(($die_height - 2.0 * $margin) / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2.0 * $margin}]
set core_sites [expr {int(ceil((2.0 * $die_height - 2.0 * $margin) / $site_width))}]
set die_width [expr {$core_sites * $site_width + 2.0 * $margin}]
set notch_x [expr {$margin + round((1.0 - $notch_share_x) * $die_width / $site_width - $margin / $site_width) * $site_width}]
set notch_y [expr {$margin + round($notch_share_y * $die_height / $row_height - $margin / $row_height) * $row_height}]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set l_core_area [expr {($core_right - $margin) * ($core_top - $margin) - ($core_right - $notch_x) * ($notch_y - $margin)}]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um from x %.3f, L core %.1f um2, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width - $notch_x}] $notch_y $notch_x $l_core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $l_core_area}]]

# Notch: left to the transmit flit layer, so it gets no rows, no cells and no signal wires. The first row
# above it is cut too, because that row's rail lies centred on the notch's top edge and reaches into it.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $notch_y_dbu + $row_height_dbu && [$box xMax] > $notch_x_dbu} {
    set site [$row getSite]
    set sites [expr {($notch_x_dbu - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
  }
}
create_blockage -region [list $notch_x 0 $die_width $notch_y]

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $notch_x_dbu 0 [expr {round($die_width * $dbu)}] $notch_y_dbu
}

# Pins and macros
source $flow_dir/pins.tcl
source $flow_dir/macros.tcl

# Taps, with the rows cut around every macro and its halo
set halo $::env(MACRO_HALO_UM)
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# The bank row holds no cell, so its rows and their taps go. Rows of the corner east of the last pair are
# cut at the row's end and kept.
if {[info exists bank_row_band]} {
  lassign $bank_row_band band_bottom band_top band_end
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > $band_bottom && [$box yMin] < $band_top && [$box xMin] < $band_end} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set rows 0
  set kept 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_bottom && [$box yMin] < $band_top} {
      set site [$row getSite]
      set name [$row getName]
      set orient [$row getOrient]
      set row_end [$box xMax]
      odb::dbRow_destroy $row
      incr rows
      if {$row_end > $band_end} {
        set sites [expr {($row_end - $band_end) / [$site getWidth]}]
        odb::dbRow_create $block $name $site $band_end [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
        incr kept
      }
    }
  }
  puts "floorplan: $removed taps and $rows rows removed from the bank row, $kept rows kept east of it"
}

# Power grid
source $flow_dir/pdn.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
